include = "signoff/bsa_slice.limits.toml"
design = "designs/bsa_slice.json"

[files]
synth = "build/bsa_slice/synth.v"
odb = "build/bsa_slice/final.odb"
gds = "build/bsa_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bsa_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsa_slice_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the matcher's memory, for the top's bench in which the slice is tested
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# port budgets, half a transfer cycle on each side of the slice pins
[[timing.port]]
name = ["sample_*", "pulse_*", "drain_cmd_*", "drain_credit"]
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["drain_data*", "drain_valid", "drain_last"]
modes = ["func"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

# scan ports in shift: the top's 10 ns at its own pins and 2 ns for its
# route to the slice's
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis"

# reset: core_rst_n goes only to the slice's reset synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizer so that scan controls every reset"
