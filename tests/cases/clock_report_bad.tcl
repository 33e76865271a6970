# two delay cells ahead of slice 3's clock tree, so that its sinks arrive
# about a nanosecond after those of the other slices
set net [get_nets u_slice3/core_clk]
set roots [get_pins -of_objects $net -filter "direction == input"]
foreach pin $roots {
    disconnect_pin $net $pin
}
make_instance u_slice3/clock_bad_0 sg13g2_dlygate4sd3_1
make_instance u_slice3/clock_bad_1 sg13g2_dlygate4sd3_1
make_net u_slice3/clock_bad_0
make_net u_slice3/clock_bad_1
connect_pin $net u_slice3/clock_bad_0/A
connect_pin u_slice3/clock_bad_0 u_slice3/clock_bad_0/X
connect_pin u_slice3/clock_bad_0 u_slice3/clock_bad_1/A
connect_pin u_slice3/clock_bad_1 u_slice3/clock_bad_1/X
foreach pin $roots {
    connect_pin u_slice3/clock_bad_1 $pin
}
