Run 2: first route and the first whole sign-off
===============================================

Run 1's placement went through the clock tree, routing, fill, GDS and the
hand-off views, and the whole sign-off command then ran on it.

Clock tree and routing
----------------------

The first tree kept one clock gate per micro-buffer entry. Each gate drove
about 105 flops spread along the strip and was clocked about 175 ps before
them, which asked for 6,900 hold buffers. Copying the gates
(``-clone_clock_gates``) cut the hold buffers to about 2,400 and the clock wire
from 77 to 39 mm. The SRAM and register-file clock pins stayed on the register
tree, at 322 to 334 ps against 317 to 332 ps for the flops.

Global routing reached 190, 9, 1 and then 0 tracks of overflow as the
pin-access reserve was eased, and detailed routing started at zero. The router
left 0 violations after routing, finishing and fill.

=========================== ============== ==============
Figure                      Layout tool    Sign-off
=========================== ============== ==============
Setup WNS at SS (ps)        +11.0          +23.3
Hold at FF (ps)             +10.0          +9.2
Skew (ps)                   14.6           31.0
Insertion delay at SS (ps)  323.8          321.6
Clock-pin slew at TT (ps)   n/a            39.7 (max 60)
Wire length (um)            559,845        n/a
=========================== ============== ==============

Sign-off
--------

The whole run (``signoff run``, 8 cores, about 35 minutes) passed lock,
placement, size, design, grid, lvs, parasitics, electrical, slack, corners,
macros, routing, clocks and drc. These failed:

* ``bench``, ``coverage``, ``mutants`` and ``gatesim``: two bench runs failed on
  RTL faults (R14 same-set commits, and the prefetch walker after a
  redirect). The netlists fail exactly the runs that the RTL fails.
* ``structure``: ``apb_paddr[1:0]`` is unread, by design. It is now listed
  under ``[[allow]]``.
* ``crossings``: 84 crossings had no entry. The APB handshake and the resets
  are now listed. The raw ``rst_core_n`` pin also reached two handshake
  registers through the reset gating of ``be_redirect_ready`` and
  ``be_commit_ready``, which the RTL must not do.
* ``sdc``: the scan ports had no budget in the functional mode. They now have
  the L2 budget (chain 15 the APB budget).
* ``equiv`` and ``rtl``: the layout was made from the netlist of RTL e8f796b,
  while synthesis and the RTL had moved on by the time sign-off ran (162
  registers differ from the newer synthesized netlist, 2,652 from the newer
  RTL). These need a layout rebuilt from one commit, not a design change.
* ``record``: ``runs/signoff.csv`` had no row yet.
* ``ir``::

    fail drop/VDD: 4.7993 % (at most 2), 33.6 mV at u_ftq.u_redirect_lo.u_ram (153.748, 16.08)
    fail drop/VSS: 4.7194 % (at most 2), 33 mV at u_ftq.u_update_hi.u_ram (192.82, 16.08)

The flow's own drop estimate had said 1.13%. It used 71 mW, while sign-off
counts 139 mW at the typical corner: 109 mW from the workload, in which each
register file takes 6.05 mW and each SRAM 3.1 mW by their Liberty views, plus
the specification's 0.8 and 1.5 mW per macro. The drop concentrates on the
register-file row, which draws about 48 mW in 60 x 28 um. The grid is being
redesigned for it, with the flow's estimate calibrated to sign-off's power
and resistances.
