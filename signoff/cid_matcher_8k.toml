include = "signoff/cid_matcher_8k.limits.toml"
design = "designs/cid_matcher_8k.json"
patience = 2

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[files]
synth = "build/cid_matcher_8k/synth.v"
def = "build/cid_matcher_8k/6_final.def"
gds = "build/cid_matcher_8k/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cid_matcher_8k/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/cid_matcher_8k/scan_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and enters only the two-stage reset synchronizer, which test mode does not bypass"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ahb.request"]
to = ["u_control.u_csr.u_request_sync.stage1"]
reason = "the fabric side's handshake request, held until the core's acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_csr.acknowledge"]
to = ["u_control.u_ahb.u_acknowledge_sync.stage1"]
reason = "the core's acknowledge, held until the request is seen low"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_csr.core_down"]
to = ["u_control.u_ahb.u_core_down_sync.stage1"]
reason = "the core's reset status, set by the core reset and held for at least 16 core cycles"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ahb.request_address", "u_control.u_ahb.request_write", "u_control.u_ahb.request_wdata"]
reason = "held by the fabric side from the request until the acknowledge, and taken in the core only under request_seen"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_csr.read_snapshot"]
reason = "held by the core from the snapshot until the request falls, and taken into ahb_hrdata only under acknowledge_seen"

[[allow]]
what = "constant_output"
names = ["lrsp_data[18]", "lrsp_data[19]", "lrsp_data[20]", "lrsp_data[21]"]
reason = "bits 21:18 of the learn response are reserved and always 0"

[[allow]]
what = "unread_input"
names = ["hdr_data[21]", "hdr_data[22]", "hdr_data[23]", "hdr_data[24]", "hdr_data[25]", "hdr_data[26]", "hdr_data[27]", "hdr_data[28]", "hdr_data[29]", "hdr_data[30]", "hdr_data[31]"]
reason = "class mask bits at and above CLASSES (5) are ignored"

[[allow]]
what = "unread_input"
names = ["lrn_data[18]", "lrn_data[19]", "lrn_data[20]", "lrn_data[21]", "lrn_data[22]"]
reason = "bits 22:18 of the learn request are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the writable fields are CLASS bits 4:0 and 8 and CTRL bits 1:0; other write data bits name no field"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "only HTRANS[1] tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY), and bursts are taken as single transfers"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the clock gates take scan_en as their test enable and no reset is bypassed in test, so test_mode is only held by the test modes' case analysis"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for their scan twins after the floorplan and the chains are stitched after the first global placement"

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
