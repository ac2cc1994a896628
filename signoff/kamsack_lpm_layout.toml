design = "design.json"

[vars]
slice_views = "build/flow/lpm_slice/views"

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "the slave treats sequential and nonsequential transfers alike and reads only the upper bit of HTRANS"

[files]
synth = "build/flow/kamsack_lpm/synth.v"
def = "build/flow/kamsack_lpm/6_final.def"
gds = "build/flow/kamsack_lpm/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "lpm_slice"
lef = "$slice_views/lpm_slice.lef"
gds = "$slice_views/lpm_slice.gds"
lib = { slow = "$slice_views/lpm_slice_ss.lib", typical = "$slice_views/lpm_slice_tt.lib", fast = "$slice_views/lpm_slice_ff.lib" }

# PORT DRIVERS AND LOADS
# Every input is driven by a BUFx4 and every output sees 4 fF, as the interface note states.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports carry no data outside shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["lookup_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each reset pin feeds a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_bridge*lookup_request", "u_reset_bridge*fabric_request", "u_reset_bridge*lookup_busy_flag",
        "u_reset_bridge*u_lookup_request_sync*second_stage*", "u_reset_bridge*u_fabric_request_sync*second_stage*",
        "u_write_fifo*read_gray*", "u_write_fifo*write_gray*", "u_count_bridge*request", "u_count_bridge*acknowledge"]
reason = "single request, echo and busy bits and Gray-coded FIFO pointers, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_write_fifo*storage*", "u_count_bridge*holding*", "u_count_bridge*request_lane"]
reason = "FIFO words and the counter holding register are read only once the synchronized pointer or acknowledge shows them stable"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
