.. ============================================================================
.. c18_release.rst  Run C18, make signoff of the final design
.. ============================================================================

==================================================
Run C18: make signoff of the final design
==================================================

1 Set-up
========

``make signoff`` ran in a fresh clone under /var/cache with an empty build
folder, at commit e4477cc (the RTL of commit e2ffbc9, the repair margins
and ECO script of run C17). The bank ran at six threads, reqresp at eight
and the top at four, as scripts/signoff.sh pins them.

The first pass stopped in the top's first ECO round. The round's second
detailed route ended with one violation, which 64 router iterations kept:

.. code-block:: text

   ECO: detailed routing stopped on a pin of u_l2_interface.g_miss_entry\[0\].stored\[34\]$_DFF_P_, so its nets (...) are routed again
   ECO: 1 detailed routing violations
   violation type: Metal Spacing
        srcs: inst:u_reqresp net:maint_ppn\[34\]
        bbox = (97.5240, 104.1920) - (97.5420, 104.2060) on Layer M3

The violation lies between a top net and reqresp's abstract beside its
pin. In a scratch session, taking out the wires of maint_ppn[34] alone and
routing again ended with 0 violations in 8 minutes. Commit 8cc5ce2 adds
that step to the top's ECO rounds (flow/dtlb_top/eco_drc.tcl): a round
whose routing leaves violations is followed by a reroute of the nets that
the router's report names.

``make signoff`` then ran again in the same clone and build folder at commit
8cc5ce2, which changes only the top's flow files. The bank's and reqresp's
stages and sign-offs were kept, because the content keys of their inputs
(scripts/stage_key.sh) had not changed, and the top ran again from its
first stage. Its sign-off failed only on electrical, whose one item said
that nothing failed under the pending row of the top's old slew
(``nothing fails under the pending row dtlb_top:electrical:slew/*: remove
the row``). Commit 02c134c removes that row and the flat-timing row, and a
third pass at that commit kept every flow stage and the partitions'
sign-offs and ran the top's sign-off and the project's checks again:

.. code-block:: text

   dtlb_bank: SIGNOFF PASS
   dtlb_reqresp: SIGNOFF PASS
   dtlb_top: SIGNOFF PASS
   signoff: 15 passed, 1 failed

The one failure is ``make four-state-command``, which signoff/pending
lists.

2 Results
=========

The bank repeats C15, and reqresp repeats C17b stage for stage. The
following lines are the flow's reports of reqresp's routed database and
of its third ECO round, and of the top before and after its ECO rounds:

.. code-block:: text

   dtlb_reqresp base  FIGURE final  slow  setup_wns      3.0 ps  setup_tns        0.0 ps  hold_wns     4.0 ps
   dtlb_reqresp eco   FIGURE final  slow  setup_wns      7.2 ps  setup_tns        0.0 ps  hold_wns     4.0 ps
   dtlb_top     base  FIGURE final  slow  setup_wns     -1.6 ps  setup_tns       -1.6 ps  hold_wns     6.7 ps
   dtlb_top     eco1  FIGURE final  slow  setup_wns     38.2 ps  setup_tns        0.0 ps  hold_wns    11.7 ps
   dtlb_top     eco   FIGURE final  slow  setup_wns     38.1 ps  setup_tns        0.0 ps  hold_wns     8.2 ps
   dtlb_top     eco   FIGURE final  fast  setup_wns    237.6 ps  setup_tns        0.0 ps  hold_wns     7.1 ps

The top's first ECO round met the same DRT-1231 stop and the same
violation as the first pass, and eco_drc.tcl routed maint_ppn[34] again
with 0 violations. The second round routed 61 nets again, with 0
violations and 4 untouched nets rewired. Neither round left a slew or
capacitance violation in its own timing.

The following table gives the results of the run.

=============================== =========================================================
Item                            Result
=============================== =========================================================
dtlb_bank sign-off              SIGNOFF PASS, setup +17.9 ps, hold +7.0 ps
dtlb_reqresp sign-off           SIGNOFF PASS, setup +11.0 ps, hold +5.5 ps
dtlb_top sign-off               SIGNOFF PASS, setup +39.9 ps, hold +7.1 ps, worst slew
                                303.8 ps against 320 ps, IR drop 2.31%
Flat timing (F11)               every check passes: func SS setup +17.5 ps, hold +8.2 ps,
                                func FF hold +5.5 ps, shift SS hold +30.1 ps, shift FF
                                hold +7.3 ps, every partition port budget met (reqresp
                                req\_ in 629.7 ps against 650 ps, req_ready 585.8 ps
                                against 587 ps at SS)
Clock tree                      tap spread 9.0 ps (140.1 to 149.1 ps), insertion 439.6 ps,
                                skew 52.6 ps over 15,905 registers
Scan shift                      every chain of every level, 0 bits wrong (top chains 818
                                and 308 flops, 16,205 flops on chains)
Cell shares, final databases    SLVT bank 17.94%, reqresp 17.07%, top 8.49%; hold buffers
                                bank 1.58%, reqresp 2.45%, top 5.99%
four-state                      passes
four-state-command              fails, as listed in signoff/pending
make handoff, handoff-check     views written from the final databases, flat timing on
                                them within 0.0 ps of the flow's own files
=============================== =========================================================

Flat timing passes the port budgets that F10 missed by up to 12 ps on
C15's partitions, with the same partition budgets. Both partitions were
laid out again (reqresp with its wider slew margin and ECO rounds), and the
top was placed again on their views, which moved the top's wires and tree
in front of the budgeted pins.

3 Not checked
=============

The run's figures come from three passes of ``make signoff`` in one build
folder at three commits whose partition inputs are identical, not from one
uninterrupted pass. No ``signoff run --release`` was run on it. The cause of the router's DRT-1231 stops (reqresp in
C17a, the top here) and of the spacing violation at reqresp's abstract was
not found; the ECO frees the nets concerned without knowing it.
