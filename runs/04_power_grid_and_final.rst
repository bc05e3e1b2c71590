Run 4: power grid for the drop limit, and the sign-off database
===============================================================

Runs 2 and 3 failed the static drop at 4.8% and 5.3% on VDD. This run
rebuilt the grid from where the drop accumulated, and took the frozen RTL and
outline from a clean checkout of commit 1ab38aa through synthesis, layout,
GDS, views and the whole sign-off command with ``--record``.

Cause and fix
-------------

Sign-off counts 140 mW at the typical corner: the workload's 110 mW, in which
each register file takes about 6 mW and each SRAM about 3 mW by their
Liberty views, plus the specification's 0.8 and 1.5 mW per macro. The seven
register files on the south edge draw about 48 mW in 60 x 28 um, and in run 3
the worst drop sat on their supply pins (37.3 mV at ``u_ftq.u_redirect_hi``)
and in the cell rows of their channels. Elsewhere the drop was 6 to 14 mV.
The flow's own estimate had read 1.1%, because it spread 71 mW evenly at the
slow supply. It now reads sign-off's power table and the kit's resistances,
and was calibrated to run 2's sign-off figure before the grid was changed.

The grid now has dense M5, M6 and M7 straps over each register file and M5
straps over each SRAM, tied to their M4 supply pins, and M8 and M9 filled with
narrow straps of one net each. The bump array keeps a 40 um checkerboard with
16 um pads, shifted so that its first row lies over the register files, and
each pad feeds every strap of its net beneath it, at 2 um steps.

Results
-------

=========================== ================ ================
Figure                      Run 3            Run 4
=========================== ================ ================
Static drop, VDD            5.33%            1.24 (trial)%
Static drop, VSS            4.61%            1.27 (trial)%
Workload power              140.4 mW         139.5 mW
Setup WNS, worst corner     +36.9 ps         +28.5 (tool) ps
Hold, worst corner          +8.8 ps          +9.1 ps
Router violations           0                0
Global-route overflow       0                0
Placed cells (no fill)      62,225           63,176
Utilization after routing   66.7%            66.3%
=========================== ================ ================

The worst path of each group at placement (3_repair, layout tool's estimate)::

    l0_loop           47.1 ps    start_to_sram    163.4 ps
    sram_to_bank     103.4 ps    bank_mux         305.5 ps
    check             52.7 ps    return_stack     290.6 ps
    update            46.4 ps    ftq               36.7 ps
    be_inputs         71.9 ps    be_outputs        69.8 ps
    fetch_inputs      86.0 ps    fetch_outputs     97.3 ps
    dp_inputs        172.1 ps    l2_inputs         85.4 ps

The project's own checks ran on the routed netlist of this run and passed:
the cell list (0 outside, SLVT 16.1%), the floorplan and scan check (120,333
checks), the scan shift (15 chains of 1,111 to 1,112 flops, 0.09% apart, and
one of 90), the four-state reset check (8,092 samples, no unknown output or
gate enable) and the equivalence proof of ``6_final.v`` against the RTL.

The drop figures come from sign-off's power and ir checks on a trial layout of
the same frozen netlist and grid, made in a scratch folder before this run.
This run's own whole sign-off was still under way when these results were
committed. It had passed lock, rebuilt, placement, size, design, structure,
grid, bench, macros, crossings, equiv, lvs, parasitics, slack (hold +9.1 ps at
FF), corners, coverage, routing, power, gatesim, exceptions, clocks,
constrained and sdc, and failed one check::

    FAIL  electrical   10 of 13 items passed
        fail slew/func/SS: 13 pins over; worst rebuffer267/A 0.4349 ns (at most 0.32)
        fail slew/shift/SS: 13 pins over; worst rebuffer267/A 0.4349 ns (at most 0.32)
        fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n

The 13 pins are the loads of ``rebuffer807``, an INVx1 that timing repair left
driving 13 buffers of the scan-enable tree. An ECO on this database
(``flow/eco_electrical.tcl``) buffered the reset port, which cleared
``port_buffers`` in sign-off's electrical check, but its repair at a 10% slew
margin saw 1 violation where sign-off sees 13, and left the slew at 0.435 ns.
The ECO now asks for a 30% margin, which has not been tried. Mutants, drc, ir,
rtl and the record had not finished, so ``runs/signoff.csv`` has no row yet.
