Run 3: the RTL at freeze, routed and signed off in full
=======================================================

The RTL of commit 0aa7f94 (the bench's faults fixed, same-set allocation, the
reset pin kept off the handshakes) went from a clean checkout through
synthesis, layout, GDS and views, and the whole sign-off command ran on it. It
is the first layout whose netlist, RTL and layout come from one commit.

Synthesis gave 49,527 cells, 3,900 more than run 1, mostly the update unit's
8-write history. The outline computed from the scan netlist (9,477 um2 of
cells and 12,874 um2 of macros at 62%) came out at 402.786 x 89.640 um, and
that outline is now frozen in ``flow/config.tcl``.

=========================== ================ ================
Figure                      Run 2s           Run 3
=========================== ================ ================
Synthesized cells           45,818           49,527
Placed cells (no fill)      58,725           62,225
Setup WNS, worst corner     +23.3 ps         +36.9 ps
Hold, worst corner          +9.2 ps          +8.8 ps
Clock skew                  31.0 ps          22.8 ps
Clock-pin slew at TT        39.7 ps          48.5 ps
Router violations           0                0
Workload power              138.8 mW         140.4 mW
Static drop, VDD            4.80%            5.33%
Coverage, lines / branches  not run          99.7% / 97.5%
Mutants, all / control      not run          60% / 55%
=========================== ================ ================

Sign-off passed 26 checks, among them bench, coverage, gatesim, equiv, rtl,
structure, crossings, slack, clocks, electrical, sdc, routing, drc and lvs.
Three failed::

    FAIL  mutants  fail all: 60 % (at least 85), 18 of 30 caught
                   fail control: 55 % (at least 70), 11 of 20 caught
    FAIL  ir       fail drop/VDD: 5.3266 % (at most 2), 37.3 mV at u_ftq.u_redirect_hi.u_ram
                   fail drop/VSS: 4.6147 % (at most 2), 32.3 mV at u_ftq.u_update_lo.u_ram
    ERROR record   runs/signoff.csv has no row for hallway_ftb

The mutants ran against the first committed bench. Its survivors include the
sweep row counter, the return-stack pointer's decrement, stack entries and
their clock-gate enables, the redirect copy's read enable and the update
unit's duplicate compare; the bench was extended with cases aimed at them. The
drop is the register-file row's, as in run 2; the grid of run 4 answers it.
The record needs a run with ``--record``.
