include = "signoff/bsa_top_def_state.limits.toml"
design = "designs/bsa_top_def_state.json"
patience = 4

# Release 1.1: the released top with the definition state read-back, made
# as an ECO on the released final database (Huia-BSA specification, release
# 1.1). files.synth is the patched copy's synthesis, the reference for
# equivalence; the design file names the patched RTL.
[files]
synth = "build/bsa_top_def_state/synth.v"
odb = "build/bsa_top_def_state/final.odb"
gds = "build/bsa_top_def_state/final.gds"

# the ECO starts from release 1.0's final database and keeps its ports,
# pins, outline, clock tree and placement
[frozen]
start = "build/bsa_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# bounds of the change, derived in the ECO's record: 137 patch cells, a
# buffer beside each of 7 released address drivers and 36 in the select
# address trees; no released cell removed, resized or moved; 490 nets whose
# pins changed lose their wires, and detailed routing rewires 317 of their
# neighbours, with about 5% left over
[[goal]]
figure = "cells_added"
max = 180

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 850

# runs beyond the twelve of the design file: requests that meet on one
# resource (Huia-BSA interface, requests that meet)
[[extra_bench]]
top = "bsa_top_tb"
files = ["build/bsa_top_def_state/src/model/bsa_model.sv", "build/bsa_top_def_state/src/tb/bsa_top_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=swap_collisions", "+test=counter_collisions", "+test=drain_collisions", "+test=fabric_collisions"]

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

# the AHB-Lite register port and the core meet in a four-phase handshake
# (Huia-BSA interface, register port): each side's request, acknowledge,
# ready flag and heartbeat enter two-stage synchronizers, and the words that
# travel with a request or a response are held until the other side has seen
# it and are captured under the synchronized handshake
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite: only htrans[1] tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY), and BUSY is taken as IDLE"

[[crossing]]
scheme = "synchroniser"
from = ["req_reg", "ack_reg", "core_ready_reg", "heartbeat_reg"]
reason = "four-phase request and acknowledge, the core's ready flag and its heartbeat, each into the other domain's two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["req_addr[*]_reg", "req_write_reg", "req_wdata[*]_reg"]
reason = "request words, held from the request until its acknowledge; the core takes them when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["ack_rdata[*]_reg", "ack_error_reg"]
reason = "response words, held from the acknowledge until the request falls; the port takes them when its synchronized acknowledge rises"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_slice*"]
modes = ["func"]
reason = "each slice releases core_rst_n through its own two-stage synchronizer, which the slice's own sign-off run checks"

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

# the chip's ring feeds both ends of every TopMetal2 strap, on the west and
# east edges, 2 um inside the die
[power]
sources.VDD = [
    ["TopMetal2", 2.0, 33.78],
    ["TopMetal2", 2623.12, 33.78],
    ["TopMetal2", 2.0, 109.38],
    ["TopMetal2", 2623.12, 109.38],
    ["TopMetal2", 2.0, 184.98],
    ["TopMetal2", 2623.12, 184.98],
    ["TopMetal2", 2.0, 260.58],
    ["TopMetal2", 2623.12, 260.58],
    ["TopMetal2", 2.0, 336.18],
    ["TopMetal2", 2623.12, 336.18],
    ["TopMetal2", 2.0, 411.78],
    ["TopMetal2", 2623.12, 411.78],
    ["TopMetal2", 2.0, 487.38],
    ["TopMetal2", 2623.12, 487.38],
    ["TopMetal2", 2.0, 562.98],
    ["TopMetal2", 2623.12, 562.98],
    ["TopMetal2", 2.0, 638.58],
    ["TopMetal2", 2623.12, 638.58],
    ["TopMetal2", 2.0, 714.18],
    ["TopMetal2", 2623.12, 714.18],
    ["TopMetal2", 2.0, 789.78],
    ["TopMetal2", 2623.12, 789.78],
    ["TopMetal2", 2.0, 865.38],
    ["TopMetal2", 2623.12, 865.38],
    ["TopMetal2", 2.0, 940.98],
    ["TopMetal2", 2623.12, 940.98],
    ["TopMetal2", 2.0, 1016.58],
    ["TopMetal2", 2623.12, 1016.58],
    ["TopMetal2", 2.0, 1092.18],
    ["TopMetal2", 2623.12, 1092.18],
    ["TopMetal2", 2.0, 1167.78],
    ["TopMetal2", 2623.12, 1167.78],
    ["TopMetal2", 2.0, 1243.38],
    ["TopMetal2", 2623.12, 1243.38],
    ["TopMetal2", 2.0, 1318.98],
    ["TopMetal2", 2623.12, 1318.98],
    ["TopMetal2", 2.0, 1394.58],
    ["TopMetal2", 2623.12, 1394.58],
    ["TopMetal2", 2.0, 1470.18],
    ["TopMetal2", 2623.12, 1470.18],
    ["TopMetal2", 2.0, 1545.78],
    ["TopMetal2", 2623.12, 1545.78],
    ["TopMetal2", 2.0, 1621.38],
    ["TopMetal2", 2623.12, 1621.38],
    ["TopMetal2", 2.0, 1696.98],
    ["TopMetal2", 2623.12, 1696.98],
]
sources.VSS = [
    ["TopMetal2", 2.0, 23.78],
    ["TopMetal2", 2623.12, 23.78],
    ["TopMetal2", 2.0, 99.38],
    ["TopMetal2", 2623.12, 99.38],
    ["TopMetal2", 2.0, 174.98],
    ["TopMetal2", 2623.12, 174.98],
    ["TopMetal2", 2.0, 250.58],
    ["TopMetal2", 2623.12, 250.58],
    ["TopMetal2", 2.0, 326.18],
    ["TopMetal2", 2623.12, 326.18],
    ["TopMetal2", 2.0, 401.78],
    ["TopMetal2", 2623.12, 401.78],
    ["TopMetal2", 2.0, 477.38],
    ["TopMetal2", 2623.12, 477.38],
    ["TopMetal2", 2.0, 552.98],
    ["TopMetal2", 2623.12, 552.98],
    ["TopMetal2", 2.0, 628.58],
    ["TopMetal2", 2623.12, 628.58],
    ["TopMetal2", 2.0, 704.18],
    ["TopMetal2", 2623.12, 704.18],
    ["TopMetal2", 2.0, 779.78],
    ["TopMetal2", 2623.12, 779.78],
    ["TopMetal2", 2.0, 855.38],
    ["TopMetal2", 2623.12, 855.38],
    ["TopMetal2", 2.0, 930.98],
    ["TopMetal2", 2623.12, 930.98],
    ["TopMetal2", 2.0, 1006.58],
    ["TopMetal2", 2623.12, 1006.58],
    ["TopMetal2", 2.0, 1082.18],
    ["TopMetal2", 2623.12, 1082.18],
    ["TopMetal2", 2.0, 1157.78],
    ["TopMetal2", 2623.12, 1157.78],
    ["TopMetal2", 2.0, 1233.38],
    ["TopMetal2", 2623.12, 1233.38],
    ["TopMetal2", 2.0, 1308.98],
    ["TopMetal2", 2623.12, 1308.98],
    ["TopMetal2", 2.0, 1384.58],
    ["TopMetal2", 2623.12, 1384.58],
    ["TopMetal2", 2.0, 1460.18],
    ["TopMetal2", 2623.12, 1460.18],
    ["TopMetal2", 2.0, 1535.78],
    ["TopMetal2", 2623.12, 1535.78],
    ["TopMetal2", 2.0, 1611.38],
    ["TopMetal2", 2623.12, 1611.38],
    ["TopMetal2", 2.0, 1686.98],
    ["TopMetal2", 2623.12, 1686.98],
]
