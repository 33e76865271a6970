include = "signoff/bsa_top.limits.toml"
design = "designs/bsa_top.json"
patience = 4

[files]
synth = "build/bsa_top/synth.v"
odb = "build/bsa_top/final.odb"
gds = "build/bsa_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bsa_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsa_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "bsa_slice"
lef = "build/bsa_slice/views/bsa_slice.lef"
gds = "build/bsa_slice/final.gds"
lib = { slow = "build/bsa_slice/views/bsa_slice_slow.lib", typical = "build/bsa_slice/views/bsa_slice_typ.lib", fast = "build/bsa_slice/views/bsa_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-stage synchronizer of each level"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers so that scan controls every reset"
