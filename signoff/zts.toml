# ----------------------------------------------------------------------------
# zts.toml - sign-off configuration of the zts block
# ----------------------------------------------------------------------------

include = "signoff/zts.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/zts_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/zts_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis; functional mode holds scan_en and test_mode low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["l2_req[43]", "l2_req[44]", "l2_req[45]", "l2_req[46]", "l2_req[47]", "l2_req[55]",
          "l2_req[58]", "l2_req[59]", "l2_req[60]", "l2_req[61]",
          "l2_wb[43]", "l2_wb[48]", "l2_wb[49]", "l2_wb[50]", "l2_wb[51]", "l2_wb[52]", "l2_wb[53]",
          "l2_wb[54]", "l2_wb[55]", "l2_wb[56]", "l2_wb[57]", "l2_wb[58]", "l2_wb[59]", "l2_wb[60]",
          "l2_wb[61]", "l2_wb[62]", "l2_wb[63]"]
reason = "reserved fields of the request and write-back words, driven low"

[[allow]]
what   = "constant_output"
names  = ["l2_req[54]"]
reason = "top bit of the 7-bit entry field, always 0 with 48 tracker entries"

[[allow]]
what   = "constant_output"
names  = ["l2_req[63]"]
reason = "upper bit of the request kind, which is only 0 (sector) or 1 (metadata line)"

[[allow]]
what   = "unread_input"
names  = ["rast_record[46]", "rast_record[47]", "rast_record[48]", "rast_record[49]", "rast_record[50]",
          "rast_record[51]", "rast_record[52]", "rast_record[53]", "rast_record[54]", "rast_record[55]",
          "rast_record[56]", "rast_record[57]", "rast_record[58]", "rast_record[59]", "rast_record[60]",
          "rast_record[61]", "rast_record[62]", "rast_record[63]", "l2_cpl[16]", "l2_cpl[17]", "l2_cpl[18]",
          "l2_cpl[19]", "l2_cpl[20]"]
reason = "reserved fields of the record and completion words, ignored"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]",
          "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]",
          "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]",
          "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
          "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
          "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "only the control register's two low bits are writable"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "an address phase is taken on HTRANS[1], which is high for NONSEQ and SEQ, so IDLE and BUSY are alike"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.first_stage"]
reason = "core reset, synchronized on both edges by a two-flop synchronizer in clk, then registered, so it acts only while clk runs"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_csr.u_sync_fabric_reset.first_stage"]
reason = "fabric reset, synchronized on both edges by a two-flop synchronizer in hclk, then registered, so it acts only while hclk runs"

[[crossing]]
scheme = "synchroniser"
from   = ["reset_leaf[0]"]
to     = ["u_csr.u_sync_core_reset.first_stage"]
reason = "core reset state, read as a level on hclk so that register accesses wait while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.control_request", "u_csr.control_acknowledge", "u_csr.read_request", "u_csr.read_acknowledge"]
reason = "four-phase request and acknowledge of the control send and of the register read"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.control_held"]
to     = ["u_csr.flush_pulse", "u_csr.prefetch_enable_current"]
reason = "control word held from the request's rise until its acknowledgement returns to idle; clk captures it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.read_index_held"]
to     = ["u_csr.read_data_held"]
reason = "register index held from the read request's rise until its acknowledgement returns to idle; clk reads on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.read_data_held"]
to     = ["u_csr.bus_read_data"]
reason = "read data held from the acknowledgement's rise until the next request; hclk captures it on the synchronized acknowledgement"
