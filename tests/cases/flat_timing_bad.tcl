# twelve delay cells between the top's register and slice 0's sample_valid,
# where the boundary allows none
set net [get_nets -of_objects [get_pins u_slice0/sample_valid]]
set driver [get_pins -of_objects $net -filter "direction == output"]
set stages 12
disconnect_pin $net $driver
make_net timing_bad_0
connect_pin timing_bad_0 $driver
for {set stage 0} {$stage < $stages} {incr stage} {
    make_instance timing_bad_$stage sg13g2_dlygate4sd3_1
    connect_pin timing_bad_$stage timing_bad_$stage/A
    if {$stage < $stages - 1} {
        make_net timing_bad_[expr {$stage + 1}]
        connect_pin timing_bad_[expr {$stage + 1}] timing_bad_$stage/X
    }
}
connect_pin $net timing_bad_[expr {$stages - 1}]/X
