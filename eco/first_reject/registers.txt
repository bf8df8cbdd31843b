u_csr.u_core.reply_data
