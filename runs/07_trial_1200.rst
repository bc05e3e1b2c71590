Run 7: release 1.1's routed database timed at 833 ps
=====================================================

Before any change for the 1.2 GHz speed grade, release 1.1's routed database
(stage ``8_eco1`` of run 6, rebuilt byte for byte from commit 1b63cbe) was
timed at the new period. Sign-off timed it with its timing group alone,
``signoff run ... --only timing``, on a configuration that includes the
locked 1200 limits, with ``constraints/func.sdc`` at a 833 ps period. The
layout tool timed the same database with ``flow/timer_gap.tcl``.

Sign-off at 833 ps
------------------

Every timing check but setup passed. Hold stayed at +9.7 ps at FF::

    FAIL  slack        34 of 36 items passed, 519 s
      fail output_setup/func/SS: -0.001339 ns (at least 0), rst_core_n to be_commit_ready; 1 of 276 endpoints miss
      fail setup/func/SS: -0.056652 ns (at least 0), u_main.ftb_hit$_DFF_P_/QN to u_check.micro_write_data[90]$_DFFE_PP_/D;
           1132 of 36438 endpoints miss, by 16.3 ns in all
    figures: period_ns=0.833 setup_slack_ns=-0.056652 hold_slack_ns=0.009692

``make timing-classes`` (``flow/endpoint_classes.tcl``) sorts the 1,134
failing setup endpoints by the unit where the worst path starts and ends, with
ports by interface. The next-block loop of the micro-buffer, timed on its own
from ``chain_ptag_q`` back to ``chain_ptag_q`` and ``hit_q``, reads -23.3 ps,
so its routed slack at 909 ps was +52.7 ps.

============================= ========= ======== ========= ===============================================
Class (start to end)          Endpoints WNS (ps) TNS (ps)  Worst path
============================= ========= ======== ========= ===============================================
u_main to u_check             41        -56.7    -413.1    ``ftb_hit`` to ``micro_write_data[90]``
u_main to u_ftq               1         -54.5    -54.5     ``ftb_hit`` to the fetch copy's write data
u_apb to u_apb                42        -52.2    -945.0    queue counter carry, ``counts[0]`` to ``counts[31]``
u_main to u_target            35        -49.6    -684.2    ``ftb_hit`` to ``restart_addr_q[4]``
``l2_`` in to u_prefetch      6         -47.8    -219.4    ``l2_ready`` to ``walk_q[5]``
u_ftq to u_micro              491       -44.6    -7,135.7  redirect copy read to the return stack slots
u_update to u_update          213       -42.3    -4,131.4  write buffer to ``recent_q``
``l2_`` in to u_ftq           1         -39.9    -39.9     ``l2_ready`` to the prefetch copy's read enable
u_main to u_apb               1         -38.5    -38.5     ``ftb_hit`` to a lookup counter event
u_ftq to u_ftq                16        -38.0    -335.9    ``redirect_apply_index_q`` to ``read_q``
top to u_target               4         -36.2    -129.5    ``redirect_valid_q`` to ``dp_flush_tag``
u_micro to top                27        -35.8    -227.1    entry valid to an entry's clock-gate enable
u_ftq to u_prefetch           80        -33.0    -293.2    prefetch copy read to the walker's skid buffer
``be_`` in to top             46        -30.1    -464.8    ``be_redirect_kind[1]`` to ``redirect_kind_q``
u_micro to u_target           42        -29.8    -439.9    ``hit_q`` to ``restart_addr_q``
u_micro to u_micro            20        -29.0    -233.1    entry valid to a clock-gate enable
``fetch_`` in to u_ftq        12        -26.7    -141.3    ``fetch_ready`` to the fetch buffer
u_target to u_micro           13        -24.6    -181.2    ``restart_valid`` to ``stack_ptr_q``
u_main to u_main              2         -20.4    -21.1     SRAM read to ``bank_descriptor_q``
u_check to u_micro            5         -15.3    -36.5     ``micro_write_valid`` to ``w2_match_q``
``be_`` in to u_update        2         -11.8    -17.7     ``be_commit_valid`` to ``c1_valid_q``
u_micro to u_apb              1         -8.1     -8.1      ``chain_ptag_q`` to a lookup counter event
u_update to top               27        -7.0     -96.7     write buffer to its clock-gate enables
u_update to u_micro           2         -3.8     -6.8      ``micro_write_data`` to ``w2_match_q``
u_target to u_main            1         -3.7     -3.7      ``l1_start`` to an SRAM's enable
u_ftq to top                  1         -2.4     -2.4      redirect copy read to a stack slot's gate
``rst_core_n`` to ``be_`` out 1         -1.3     -1.3      the reset bound to ``be_commit_ready``
u_core_reset_sync to ``be_``  1         -1.2     -1.2      ``stage2_q`` to ``be_commit_ready``
============================= ========= ======== ========= ===============================================

The classes that the plan named from release 1.1's reports are all here, with
nearly the slack that it gave them. The counter carry, the FTQ redirect copy
into the return stack and the update unit's write buffer are the largest by
count.

The gap between the layout tool and sign-off
--------------------------------------------

On release 1.1 at 909 ps the layout tool read the worst path at -0.7 ps, a
plain timer at +0.1 ps and sign-off at +19.3 ps. At 833 ps the layout tool
read -76.7 ps against sign-off's -56.7 ps. The same database was timed in the
layout tool with one input changed at a time:

=================================================================== ========= ============
Layout tool, slow corner                                            WNS (ps)  TNS (ps)
=================================================================== ========= ============
Both corners loaded, scan enable free, own extraction (the flow)    -76.7     -25,623.6
Both corners, scan enable free, sign-off's parasitics                -57.0     -17,101.5
Slow corner alone, scan enable held at 0, sign-off's parasitics     -57.0     -16,988.1
As above, with sign-off's copy of the clock-gate Liberty            -57.0     -16,988.1
Own extraction, cut resistances set as sign-off sets them           -76.7
Own extraction, narrower coupling search (``-cc_model 1``)          -68.6
=================================================================== ========= ============

The whole gap is the extraction. With the same rules file, the layout tool's
own extractor gives 11% more capacitance in total than OpenROAD's extraction
that sign-off runs (18% at the median net, 8% to 40% from the 10th to the 90th
percentile) and 2% less resistance. The cut resistances, the extraction model
and the corners loaded change nothing. The plain timer's +0.1 ps at 909 ps
came from the hand-off SPEF, which the layout tool had extracted, so it shared
the same capacitance. The Liberty copy that sign-off keeps for the clock gates
drops one arc condition and matters in the shift mode only.

Fix
---

``flow/extract.tcl`` extracts a routed stage with OpenROAD as sign-off does
(the kit's rules, sign-off's cut resistances, model 0). On run 8's final
database its SPEF equals sign-off's to the last digit of the total
capacitance and resistance. The ECO stage on the routed database, the routed
gate of continuous integration and the hand-off SPEF now use it, so the flow
closes to sign-off's figure. Routing's own repair rounds still extract with
the layout tool, and so keep about 20 ps in hand on the longest paths.
