design = "design.json"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and clock-gate test enables are added by the flow after synthesis"

[[allow]]
what = "constant_output"
names = ["fetch_req_addr[0]", "fetch_req_addr[1]", "fetch_req_addr[2]", "fetch_req_addr[3]", "fetch_req_addr[4]"]
reason = "a fetch names a 32-byte line, so the low five bits of its byte address are zero"

[[allow]]
what = "constant_output"
names = ["fetch_req_id[4]"]
reason = "a fetch is named by the index of its miss entry, 0 to 15 with 16 entries, in a 5-bit identifier"

[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "registers are 32 bits wide, so bits 1:0 of the byte address are ignored"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each caught by the reset synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift test_mode holds the reset synchronizers' outputs inactive"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr*request_level", "u_csr*reply_level", "u_csr.u_core.running"]
reason = "request and reply levels of the register port handshake, and the core domain's run state"

[[crossing]]
scheme = "qualified"
from = ["u_csr*request_write", "u_csr*request_word*", "u_csr*request_data*", "u_csr*reply_data*"]
reason = "held stable while the request or reply level that qualifies them is in flight"

# bumps of each rail on a 50 um grid, VDD at x = 25 + 50 k um and VSS 25 um east of it, on the M9 straps
[power]
sources.VDD = [["M9", 25.0, 25.0], ["M9", 75.0, 25.0], ["M9", 125.0, 25.0], ["M9", 175.0, 25.0], ["M9", 225.0, 25.0], ["M9", 25.0, 75.0], ["M9", 75.0, 75.0], ["M9", 125.0, 75.0], ["M9", 175.0, 75.0], ["M9", 225.0, 75.0], ["M9", 25.0, 125.0], ["M9", 75.0, 125.0], ["M9", 125.0, 125.0], ["M9", 175.0, 125.0], ["M9", 225.0, 125.0]]
sources.VSS = [["M9", 50.0, 25.0], ["M9", 100.0, 25.0], ["M9", 150.0, 25.0], ["M9", 200.0, 25.0], ["M9", 50.0, 75.0], ["M9", 100.0, 75.0], ["M9", 150.0, 75.0], ["M9", 200.0, 75.0], ["M9", 50.0, 125.0], ["M9", 100.0, 125.0], ["M9", 150.0, 125.0], ["M9", 200.0, 125.0]]
