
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

# bumps of each rail on a 50 um grid, VDD at x = 20.987 + 50 k um and VSS 25 um east of it, in rows at
# y = 25.87 + 50 k um, symmetric about the die
# Each bump is a 16 um pad over three M9 straps of its net, fed at five points along each strap. The two
# source tables are generated from the floorplan's straps by make feed-points (scripts/feed_points.tcl).
[power]
sources.VDD = [
  ["M9", 15.431, 19.87], ["M9", 15.431, 22.87], ["M9", 15.431, 25.87], ["M9", 15.431, 28.87], ["M9", 15.431, 31.87], ["M9", 20.987, 19.87], ["M9", 20.987, 22.87], ["M9", 20.987, 25.87], ["M9", 20.987, 28.87], ["M9", 20.987, 31.87], ["M9", 26.543, 19.87], ["M9", 26.543, 22.87], ["M9", 26.543, 25.87], ["M9", 26.543, 28.87], ["M9", 26.543, 31.87],
  ["M9", 65.435, 19.87], ["M9", 65.435, 22.87], ["M9", 65.435, 25.87], ["M9", 65.435, 28.87], ["M9", 65.435, 31.87], ["M9", 70.991, 19.87], ["M9", 70.991, 22.87], ["M9", 70.991, 25.87], ["M9", 70.991, 28.87], ["M9", 70.991, 31.87], ["M9", 76.547, 19.87], ["M9", 76.547, 22.87], ["M9", 76.547, 25.87], ["M9", 76.547, 28.87], ["M9", 76.547, 31.87],
  ["M9", 115.439, 19.87], ["M9", 115.439, 22.87], ["M9", 115.439, 25.87], ["M9", 115.439, 28.87], ["M9", 115.439, 31.87], ["M9", 120.995, 19.87], ["M9", 120.995, 22.87], ["M9", 120.995, 25.87], ["M9", 120.995, 28.87], ["M9", 120.995, 31.87], ["M9", 126.551, 19.87], ["M9", 126.551, 22.87], ["M9", 126.551, 25.87], ["M9", 126.551, 28.87], ["M9", 126.551, 31.87],
  ["M9", 165.443, 19.87], ["M9", 165.443, 22.87], ["M9", 165.443, 25.87], ["M9", 165.443, 28.87], ["M9", 165.443, 31.87], ["M9", 170.999, 19.87], ["M9", 170.999, 22.87], ["M9", 170.999, 25.87], ["M9", 170.999, 28.87], ["M9", 170.999, 31.87], ["M9", 176.555, 19.87], ["M9", 176.555, 22.87], ["M9", 176.555, 25.87], ["M9", 176.555, 28.87], ["M9", 176.555, 31.87],
  ["M9", 215.447, 19.87], ["M9", 215.447, 22.87], ["M9", 215.447, 25.87], ["M9", 215.447, 28.87], ["M9", 215.447, 31.87], ["M9", 221.003, 19.87], ["M9", 221.003, 22.87], ["M9", 221.003, 25.87], ["M9", 221.003, 28.87], ["M9", 221.003, 31.87], ["M9", 226.559, 19.87], ["M9", 226.559, 22.87], ["M9", 226.559, 25.87], ["M9", 226.559, 28.87], ["M9", 226.559, 31.87],
  ["M9", 15.431, 69.87], ["M9", 15.431, 72.87], ["M9", 15.431, 75.87], ["M9", 15.431, 78.87], ["M9", 15.431, 81.87], ["M9", 20.987, 69.87], ["M9", 20.987, 72.87], ["M9", 20.987, 75.87], ["M9", 20.987, 78.87], ["M9", 20.987, 81.87], ["M9", 26.543, 69.87], ["M9", 26.543, 72.87], ["M9", 26.543, 75.87], ["M9", 26.543, 78.87], ["M9", 26.543, 81.87],
  ["M9", 65.435, 69.87], ["M9", 65.435, 72.87], ["M9", 65.435, 75.87], ["M9", 65.435, 78.87], ["M9", 65.435, 81.87], ["M9", 70.991, 69.87], ["M9", 70.991, 72.87], ["M9", 70.991, 75.87], ["M9", 70.991, 78.87], ["M9", 70.991, 81.87], ["M9", 76.547, 69.87], ["M9", 76.547, 72.87], ["M9", 76.547, 75.87], ["M9", 76.547, 78.87], ["M9", 76.547, 81.87],
  ["M9", 115.439, 69.87], ["M9", 115.439, 72.87], ["M9", 115.439, 75.87], ["M9", 115.439, 78.87], ["M9", 115.439, 81.87], ["M9", 120.995, 69.87], ["M9", 120.995, 72.87], ["M9", 120.995, 75.87], ["M9", 120.995, 78.87], ["M9", 120.995, 81.87], ["M9", 126.551, 69.87], ["M9", 126.551, 72.87], ["M9", 126.551, 75.87], ["M9", 126.551, 78.87], ["M9", 126.551, 81.87],
  ["M9", 165.443, 69.87], ["M9", 165.443, 72.87], ["M9", 165.443, 75.87], ["M9", 165.443, 78.87], ["M9", 165.443, 81.87], ["M9", 170.999, 69.87], ["M9", 170.999, 72.87], ["M9", 170.999, 75.87], ["M9", 170.999, 78.87], ["M9", 170.999, 81.87], ["M9", 176.555, 69.87], ["M9", 176.555, 72.87], ["M9", 176.555, 75.87], ["M9", 176.555, 78.87], ["M9", 176.555, 81.87],
  ["M9", 215.447, 69.87], ["M9", 215.447, 72.87], ["M9", 215.447, 75.87], ["M9", 215.447, 78.87], ["M9", 215.447, 81.87], ["M9", 221.003, 69.87], ["M9", 221.003, 72.87], ["M9", 221.003, 75.87], ["M9", 221.003, 78.87], ["M9", 221.003, 81.87], ["M9", 226.559, 69.87], ["M9", 226.559, 72.87], ["M9", 226.559, 75.87], ["M9", 226.559, 78.87], ["M9", 226.559, 81.87],
  ["M9", 15.431, 119.87], ["M9", 15.431, 122.87], ["M9", 15.431, 125.87], ["M9", 15.431, 128.87], ["M9", 15.431, 131.87], ["M9", 20.987, 119.87], ["M9", 20.987, 122.87], ["M9", 20.987, 125.87], ["M9", 20.987, 128.87], ["M9", 20.987, 131.87], ["M9", 26.543, 119.87], ["M9", 26.543, 122.87], ["M9", 26.543, 125.87], ["M9", 26.543, 128.87], ["M9", 26.543, 131.87],
  ["M9", 65.435, 119.87], ["M9", 65.435, 122.87], ["M9", 65.435, 125.87], ["M9", 65.435, 128.87], ["M9", 65.435, 131.87], ["M9", 70.991, 119.87], ["M9", 70.991, 122.87], ["M9", 70.991, 125.87], ["M9", 70.991, 128.87], ["M9", 70.991, 131.87], ["M9", 76.547, 119.87], ["M9", 76.547, 122.87], ["M9", 76.547, 125.87], ["M9", 76.547, 128.87], ["M9", 76.547, 131.87],
  ["M9", 115.439, 119.87], ["M9", 115.439, 122.87], ["M9", 115.439, 125.87], ["M9", 115.439, 128.87], ["M9", 115.439, 131.87], ["M9", 120.995, 119.87], ["M9", 120.995, 122.87], ["M9", 120.995, 125.87], ["M9", 120.995, 128.87], ["M9", 120.995, 131.87], ["M9", 126.551, 119.87], ["M9", 126.551, 122.87], ["M9", 126.551, 125.87], ["M9", 126.551, 128.87], ["M9", 126.551, 131.87],
  ["M9", 165.443, 119.87], ["M9", 165.443, 122.87], ["M9", 165.443, 125.87], ["M9", 165.443, 128.87], ["M9", 165.443, 131.87], ["M9", 170.999, 119.87], ["M9", 170.999, 122.87], ["M9", 170.999, 125.87], ["M9", 170.999, 128.87], ["M9", 170.999, 131.87], ["M9", 176.555, 119.87], ["M9", 176.555, 122.87], ["M9", 176.555, 125.87], ["M9", 176.555, 128.87], ["M9", 176.555, 131.87],
  ["M9", 215.447, 119.87], ["M9", 215.447, 122.87], ["M9", 215.447, 125.87], ["M9", 215.447, 128.87], ["M9", 215.447, 131.87], ["M9", 221.003, 119.87], ["M9", 221.003, 122.87], ["M9", 221.003, 125.87], ["M9", 221.003, 128.87], ["M9", 221.003, 131.87], ["M9", 226.559, 119.87], ["M9", 226.559, 122.87], ["M9", 226.559, 125.87], ["M9", 226.559, 128.87], ["M9", 226.559, 131.87],
]
sources.VSS = [
  ["M9", 40.433, 19.87], ["M9", 40.433, 22.87], ["M9", 40.433, 25.87], ["M9", 40.433, 28.87], ["M9", 40.433, 31.87], ["M9", 45.989, 19.87], ["M9", 45.989, 22.87], ["M9", 45.989, 25.87], ["M9", 45.989, 28.87], ["M9", 45.989, 31.87], ["M9", 51.545, 19.87], ["M9", 51.545, 22.87], ["M9", 51.545, 25.87], ["M9", 51.545, 28.87], ["M9", 51.545, 31.87],
  ["M9", 90.437, 19.87], ["M9", 90.437, 22.87], ["M9", 90.437, 25.87], ["M9", 90.437, 28.87], ["M9", 90.437, 31.87], ["M9", 95.993, 19.87], ["M9", 95.993, 22.87], ["M9", 95.993, 25.87], ["M9", 95.993, 28.87], ["M9", 95.993, 31.87], ["M9", 101.549, 19.87], ["M9", 101.549, 22.87], ["M9", 101.549, 25.87], ["M9", 101.549, 28.87], ["M9", 101.549, 31.87],
  ["M9", 140.441, 19.87], ["M9", 140.441, 22.87], ["M9", 140.441, 25.87], ["M9", 140.441, 28.87], ["M9", 140.441, 31.87], ["M9", 145.997, 19.87], ["M9", 145.997, 22.87], ["M9", 145.997, 25.87], ["M9", 145.997, 28.87], ["M9", 145.997, 31.87], ["M9", 151.553, 19.87], ["M9", 151.553, 22.87], ["M9", 151.553, 25.87], ["M9", 151.553, 28.87], ["M9", 151.553, 31.87],
  ["M9", 190.445, 19.87], ["M9", 190.445, 22.87], ["M9", 190.445, 25.87], ["M9", 190.445, 28.87], ["M9", 190.445, 31.87], ["M9", 196.001, 19.87], ["M9", 196.001, 22.87], ["M9", 196.001, 25.87], ["M9", 196.001, 28.87], ["M9", 196.001, 31.87], ["M9", 201.557, 19.87], ["M9", 201.557, 22.87], ["M9", 201.557, 25.87], ["M9", 201.557, 28.87], ["M9", 201.557, 31.87],
  ["M9", 40.433, 69.87], ["M9", 40.433, 72.87], ["M9", 40.433, 75.87], ["M9", 40.433, 78.87], ["M9", 40.433, 81.87], ["M9", 45.989, 69.87], ["M9", 45.989, 72.87], ["M9", 45.989, 75.87], ["M9", 45.989, 78.87], ["M9", 45.989, 81.87], ["M9", 51.545, 69.87], ["M9", 51.545, 72.87], ["M9", 51.545, 75.87], ["M9", 51.545, 78.87], ["M9", 51.545, 81.87],
  ["M9", 90.437, 69.87], ["M9", 90.437, 72.87], ["M9", 90.437, 75.87], ["M9", 90.437, 78.87], ["M9", 90.437, 81.87], ["M9", 95.993, 69.87], ["M9", 95.993, 72.87], ["M9", 95.993, 75.87], ["M9", 95.993, 78.87], ["M9", 95.993, 81.87], ["M9", 101.549, 69.87], ["M9", 101.549, 72.87], ["M9", 101.549, 75.87], ["M9", 101.549, 78.87], ["M9", 101.549, 81.87],
  ["M9", 140.441, 69.87], ["M9", 140.441, 72.87], ["M9", 140.441, 75.87], ["M9", 140.441, 78.87], ["M9", 140.441, 81.87], ["M9", 145.997, 69.87], ["M9", 145.997, 72.87], ["M9", 145.997, 75.87], ["M9", 145.997, 78.87], ["M9", 145.997, 81.87], ["M9", 151.553, 69.87], ["M9", 151.553, 72.87], ["M9", 151.553, 75.87], ["M9", 151.553, 78.87], ["M9", 151.553, 81.87],
  ["M9", 190.445, 69.87], ["M9", 190.445, 72.87], ["M9", 190.445, 75.87], ["M9", 190.445, 78.87], ["M9", 190.445, 81.87], ["M9", 196.001, 69.87], ["M9", 196.001, 72.87], ["M9", 196.001, 75.87], ["M9", 196.001, 78.87], ["M9", 196.001, 81.87], ["M9", 201.557, 69.87], ["M9", 201.557, 72.87], ["M9", 201.557, 75.87], ["M9", 201.557, 78.87], ["M9", 201.557, 81.87],
  ["M9", 40.433, 119.87], ["M9", 40.433, 122.87], ["M9", 40.433, 125.87], ["M9", 40.433, 128.87], ["M9", 40.433, 131.87], ["M9", 45.989, 119.87], ["M9", 45.989, 122.87], ["M9", 45.989, 125.87], ["M9", 45.989, 128.87], ["M9", 45.989, 131.87], ["M9", 51.545, 119.87], ["M9", 51.545, 122.87], ["M9", 51.545, 125.87], ["M9", 51.545, 128.87], ["M9", 51.545, 131.87],
  ["M9", 90.437, 119.87], ["M9", 90.437, 122.87], ["M9", 90.437, 125.87], ["M9", 90.437, 128.87], ["M9", 90.437, 131.87], ["M9", 95.993, 119.87], ["M9", 95.993, 122.87], ["M9", 95.993, 125.87], ["M9", 95.993, 128.87], ["M9", 95.993, 131.87], ["M9", 101.549, 119.87], ["M9", 101.549, 122.87], ["M9", 101.549, 125.87], ["M9", 101.549, 128.87], ["M9", 101.549, 131.87],
  ["M9", 140.441, 119.87], ["M9", 140.441, 122.87], ["M9", 140.441, 125.87], ["M9", 140.441, 128.87], ["M9", 140.441, 131.87], ["M9", 145.997, 119.87], ["M9", 145.997, 122.87], ["M9", 145.997, 125.87], ["M9", 145.997, 128.87], ["M9", 145.997, 131.87], ["M9", 151.553, 119.87], ["M9", 151.553, 122.87], ["M9", 151.553, 125.87], ["M9", 151.553, 128.87], ["M9", 151.553, 131.87],
  ["M9", 190.445, 119.87], ["M9", 190.445, 122.87], ["M9", 190.445, 125.87], ["M9", 190.445, 128.87], ["M9", 190.445, 131.87], ["M9", 196.001, 119.87], ["M9", 196.001, 122.87], ["M9", 196.001, 125.87], ["M9", 196.001, 128.87], ["M9", 196.001, 131.87], ["M9", 201.557, 119.87], ["M9", 201.557, 122.87], ["M9", 201.557, 125.87], ["M9", 201.557, 128.87], ["M9", 201.557, 131.87],
]
