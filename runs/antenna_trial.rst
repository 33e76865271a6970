Input diodes abutting their gates
=================================

``make antenna-probe`` on the GDS of top-final-4 marks 2 gates over a
ratio of 220 at cumulative Metal4, worst 242.2 at 1137.74, 1148.11 um
inside ``u_slice0``. The gate is the input of ``hold9389``, a delay cell on
the slice's ``pulse_first[22]`` input, and the net's diode ``antenna_58``
joins it only through a Metal5 jumper, which the stricter deck does not
count at Metal4.

The delay cell is older than the diode. It is one of the 377 hold cells
that the clock tree stage adds, and it is already in ``cts.odb``. The
global route stage then set each input diode on its gate's own origin and
left it to the legalizer, which moved it to the nearest free sites.
``antenna_58`` came to rest at 1129.92, 56.70 um, one row up and 20.2 um
from the edge of ``hold9389`` (1105.44, 52.92 um). In the fourth build's
``grt.odb`` only 40 of the 241 gates behind the 240 input pins had a diode
abutting them, and in ``final.odb`` 39. The other 202 had their nearest
diode 0.5 to 91 um away (median 19.5 um), and 186 of them are clock tree
hold cells. The ECO's hold repair also put ``hold9612`` between
``scan_in[0]`` and its gate, with the diode left 31.7 um away, and the
ECO's legalization moved the gate on ``sample_data[117]`` off its diode.

The change is kept as ``runs/antenna_trial.patch`` against release 1.0,
whose flow does not contain it. A new procedure, ``place_input_diodes``
in ``flow/diodes.tcl``, gives
each such gate a diode of its net that abuts it. The diode is placed
beside the gate on the side of its input pin, else on the other side, else
in the row above or below. It never overlaps a gate or diode that has
already been placed, and the pair is locked while the legalizer makes room
around it. A gate that a new diode pushes aside gets its own diode in the
next round, and a diode that already abuts its gate is left as it is. The
global route stage calls the procedure in place of the old placement and
again after its hold repair. The ECO and the patch stage call it after
their own legalization. The stamps of those three stages now include
``flow/diodes.tcl``. The top's own diodes are unchanged.

::

   grt.log     input diodes, round 1: 0 kept, 182 placed, 59 waiting
   grt.log     input diodes, round 2: 182 kept, 57 placed, 2 waiting
   grt.log     input diodes, round 3: 239 kept, 2 placed, 0 waiting
   grt.log     input diodes, round 4: 241 kept, 0 placed, 0 waiting
   grt.log     input diodes, round 1: 241 kept, 0 placed, 0 waiting
   eco.log     input diodes, round 1: 236 kept, 4 placed, 1 waiting
   eco.log     input diodes, round 2: 240 kept, 1 placed, 0 waiting
   eco.log     input diodes, round 3: 241 kept, 0 placed, 0 waiting
   patch.log   input diodes, round 1: 241 kept, 0 placed, 0 waiting

The slice was rebuilt from its clock tree database (``cts.odb`` of the
fourth build) by ``make bsa_slice-final bsa_slice-views THREADS=3``. The
top was streamed again from the fourth build's ``final.def`` and slice LEF,
unchanged, with the new slice GDS, by the Makefile's stream commands. The
same commands with the fourth build's slice GDS write the fourth build's
top GDS byte for byte, so the probe figures of top-final-4 serve as the
starting point. The probe's deck and script are those of ``make
antenna-probe``, run by hand with ``-rd threads=3``.

.. table:: Fourth build against the trial

   ==============================================  ====================  ====================
   figure                                          fourth build          trial
   ==============================================  ====================  ====================
   gates behind input pins with an abutting diode  39 of 241             241 of 241
   diode of ``hold9389``                           20.2 um off, Metal5   abutting, input side
   probe markers, all categories                   60                    40
   cumulative Metal4 markers                       12                    8
   cumulative Metal4 markers over 220              2                     0
   worst cumulative Metal4 ratio                   242.2 (``u_slice0``)  214.0 (top gate)
   markers inside a slice                          6                     0
   slice setup, slow (flow)                        +0.165 ns             +0.364 ns
   slice hold, fast (flow)                         +0.033 ns             +0.039 ns
   electrical misses (flow)                        2 fanout (9 of 8)     1 slew, 0.93 ns
   detailed routing violations                     0                     0
   antenna nets (flow)                             0                     0
   hold cells in global route, ECO, patch          14, 5, 0              2, 4, 2
   slice cell area                                 264,627 um2           264,658 um2
   ==============================================  ====================  ====================

The 40 remaining markers all lie on gates of the top, on nets that cross a
slice edge, at ratios of 200.1 to 214.0. The new worst is ``_21913_``, a
``sg13g2_mux2_1`` at 1524.27, 1028.88 um whose inputs also reach
``pulse_first[7]`` and ``pulse_first[8]`` of three slices. It had no
marker before, so its ratio rose with the slice's wiring on those nets.
The top sets its own diodes on the gates' origins in the same way, and
the procedure could serve there too. That was not tried.

The slice's LEF keeps its 310 pins with the same geometry. Only the
obstructions differ, and ``sample_data[26]`` now reports one diode
(ANTENNADIFFAREA 2.0154 instead of 4.0308), since the router's repair
added no second one on that net. The Liberty views differ.

The rebuilt slice has one new electrical miss. The patch stage buffered
``hold9236`` in front of ``u_bank0.u_memory_b.u_macro/B_DIN[24]`` as in
the fourth build, but its incremental route took the new net by the west
edge of the slice, 1,583 um of wire for a 220 um span. The net reads 0.370
pF (0.083 pF in the fourth build) and 0.93 ns of slew at the slow corner,
against the memory's 0.595 ns. The net lies over 300 um west of the
input pins, so the diodes did not move its cells, and the route changed
with the rest of the layout. Sign-off's slew check would fail this slice as it
stands.

.. table:: Stage times of the trial (3 threads) and of the fourth build (8 threads)

   ============  ==========  ============
   stage         trial       fourth build
   ============  ==========  ============
   global route  70 s        38 s
   route         1,283 s     392 s
   ECO           1,037 s     603 s
   patch         185 s       145 s
   final         16 s        13 s
   top stream    10 s        9 s
   probe         679 s       --
   ============  ==========  ============

Not run or not checked: the sign-off command at either level, flat timing,
the kit's DRC and LVS on the new slice, and a rebuild of the top. The
change to ``flow/grt.tcl`` also changes the top's global route stamp, so
``make`` would rebuild the top from its global route. The procedure's
opening comment was reworded after the run, and its code is the one that
was run. This is a trial, and the slice of the fourth build, which
release 1.0 rebuilds, stays the one that is signed off. Taking the change
into the flow needs the slew miss mended and both levels rebuilt and
signed off again.
