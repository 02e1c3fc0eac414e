.. ============================================================================
.. c10_pin_order.rst  Run C10, request pin order and ECO parasitics
.. ============================================================================

==============================================================
Run C10: request pin order, request minimum and ECO parasitics
==============================================================

1 Changes
=========

Run C9 routed reqresp at -77.1 ps on paths from the S0 registers through
the S0 pair compare and the slot choice. The S0 registers stay beside their
pins, and with each port's request bits pinned in one stretch of the west
edge, the six registers of one bit lay up to 42 um apart. The worst path
spent 81 ps on one wire with a 245 ps slew before its compare. C10 carries
two changes against C9, and the ECO script was tried on the bank.

* The request pins are interleaved by bit (flow/dtlb_reqresp/pins.tcl):
  bit b of a field is pinned for ports 0 to 5 side by side, then bit b + 1.
  The pair compares, the head compares and the slot multiplexers of one bit
  all take that bit of every port, so they now sit beside their six S0
  registers. The top orders its request ports by these pins.
* reqresp's req\_ minimum is -10 ps in place of -30 ps, in both modes
  (doc/spec.rst section 10.2). Flat timing measured the earliest request at
  reqresp's pin at -2.1 ps at FF (run F8), and the hold padding on each S0
  branch sets the request path.
* The ECO script was tried with the nets that it changes timed from their
  global route, on the bank alone as a test, because the run stopped before
  reqresp's ECO rounds (section 4). Of this, only the reading of the SDC
  after the extraction was kept (commit eec4560).

``make signoff`` ran in a fresh clone under the build cache, beside a link
to the lock. It started at commit dc6a2e9 (pin order alone), and was
restarted 37 minutes in at commit 0ebda90 with the new minimum. The bank's
stage key was the same at both commits, so its placement, tree and route
were kept from the first start. reqresp started again from an empty folder.
The clone took commit 9d53415 (the sign-off configuration's minimum) before
any sign-off of reqresp began.

2 reqresp to global route
=========================

The following table gives reqresp's stages against C9. Placement is read
in the flow's report, with placement parasitics and ideal clocks, the tree with placement
parasitics, and global route during its repair, as its table gives them.
C9's best is its stage's final figure.

A correction, made in run C11: the repair's table gives the worst slack
itself, not the slack less the repair's 40 ps margin. This record first
added 40 ps to the table's figures and gave -11.9 ps and +35.2 ps; they
are -51.9 ps and -4.8 ps. C9's start figure was derived in the same way
from a log that is no longer kept, so it may be 40 ps too good as well.
C11 ran the same first 250 moves and ended its global route stage at
-8.5 ps in the flow's report (runs/c11_reqresp_route.rst).

=================================== ============= =============
reqresp                             C9            C10
=================================== ============= =============
Setup at placement                  -0.6 ps       +0.8 ps
Endpoints within 30 ps, placement   482           393
Setup after the tree, before repair -36.6 ps      -31.9 ps
TNS after the tree, before repair   -7,021 ps     -4,662 ps
Hold cells after the tree           1,272         1,050
Global route wirelength             391,259 um    396,058 um
Global route overflow               0             0
Global route, start of its repair   -54.4 ps      -51.9 ps
Global route, best in its repair    -29.5 ps      -4.8 ps
=================================== ============= =============

The S0 registers still lie at the edge (365 of 372 within 12 um of it after
the tree), but the compares of one bit now lie beside them, and the global
route started its repair 2.5 ps better than C9's by the table (see the
correction above).

Before the restart, with the -30 ps minimum, hold after the tree read
-74.6 ps at SS and -72.8 ps at FF before its repair. With -10 ps it read
-54.6 and -52.8 ps, and the repair met it with 1,050 delay cells (2.32% of
the cell area).

The global route's repair works on the worst 30% of the endpoints that miss
its 40 ps margin, 492 of 1,640 here. It reached -4.8 ps at its 254th
step. Incremental routing of its changes then moved slack back and forth,
between -23.7 and -4.8 ps, and the repair went on
past its 492 endpoints:

.. code-block:: text

   repair_timing -setup_margin 40 -hold_margin 10 -repair_tns 30 -max_iterations 250 -verbose
   [INFO RSZ-0099] Repairing 492 out of 1640 (30.00%) violating endpoints...
      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst  
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -51.890 |    -5664.9 |   -14894.7 |   1640 | lookup_vpn\[210\]$_DFF_P_/D
        254* |       0 |     182 |       78 |      0 |    21 |    +0.2% |   -4.774 |     -170.4 |     -252.2 |   1640 | lookup_asid[9]
        347* |       0 |     253 |       95 |      2 |    31 |    +0.2% |  -23.685 |    -2351.7 |     -378.5 |   1640 | u_replay_buffer.g_port\[5\].head_entry\[37\]$_DFFE_PP_/D
        378* |       0 |     278 |      102 |      2 |    33 |    +0.3% |  -14.727 |     -891.6 |     -493.2 |   1640 | u_replay_buffer.g_port\[5\].head_entry\[50\]$_DFFE_PP_/D
        513* |       0 |     373 |      137 |      5 |    46 |    +0.4% |   -4.774 |      -35.3 |      -65.1 |   1640 | lookup_asid[9]

The worst endpoint in the table moved from a lookup\_ flop at the start
to the replay buffer's head and next entries. The global route stage had
run 3 hours 19 minutes, most of it in this repair, on a machine shared with
CI and the ECO tests below (C9's whole global route took 95 minutes), when
the run was stopped at step 513, because the session's time ran out. The count in its table passed 250, so
GRT_REPAIR_MAX_ITERATIONS (flow/dtlb_reqresp/config.mk) no longer ends the
repair after 250 moves, as it did in run R5.

runs/pictures/dtlb_reqresp_cts_c10.png shows reqresp after the tree,
made with scripts/dump_layout.tcl and scripts/layout_picture.py. Registers
are orange and logic blue, with the request pins on the west edge and the
S0 registers beside them.

3 The bank
==========

The bank repeated C6 and C9 exactly (16,197 cells, 2,818.1 um2, setup
+17.9 ps and hold +7.0 ps in its sign-off) and gave SIGNOFF PASS with the
lock checked, in 1,967 s.

4 ECO parasitics (EST-0027)
===========================

The ECO script reads the extraction and then lets the resizer time every
net that it changes without wire (EST-0027). Run C9 had tried a placement
estimate made before the extraction was read, which re-estimated every net
of a resized cell from placement and read far too well. The script was
tried with the resizer's parasitics source set to the routed database
(``est::set_parasitics_src detailed_routing``) after the threshold-voltage
swaps. Each net that the resizer changes is then routed again globally from
the guides that the database holds, and timed from that route, while every
other net keeps its extracted parasitics. Buffer removal stops under this
source, so it was left out, first on the ORFS example design gcd:

.. code-block:: text

   [ERROR GRT-0013] Net net206 is not present in FastRouteCore structures when trying to merge with net net205

The script now reads its SDC after the extraction. The port budgets count
from the register nearest the mean clock arrival, which the SDC picks when
it is read, and read ahead of the extraction it was picked from a tree
without wires.

Both scripts ran one round with the first round's settings on the bank's
routed database of this run, under the bank's SDC with core_clk at
1,020 ps, four threads each. The result of each was extracted again and
timed under the same SDC. The new script of this test still read its SDC
ahead of the extraction, and the figures read it the same way. Read after
the extraction, the input's worst slack was -49.5 ps, 9 ps worse, because
the register nearest the mean arrival was picked from the extracted tree.
That is why the committed script reads it there. The following table gives
the figures.

===================================== ========== ========== ==========
Bank at 1,020 ps                      Input      Old script New script
===================================== ========== ========== ==========
Setup read by the resizer at its end  \-         -9.9 ps    -11.2 ps
Setup after extraction                -40.6 ps   -98.8 ps   -12.3 ps
Setup TNS after extraction            -7,252 ps  -4,888 ps  -281 ps
Failing endpoints after extraction    337        291        53
Hold at FF after extraction           +4.6 ps    +4.0 ps    -4.1 ps
EST-0027 warnings                     \-         3          0
Nets routed again                     \-         684        763
===================================== ========== ========== ==========

The old script's worst path ran from scan_en through a slew-repair buffer
that it had timed without wire, and its extraction ended 58 ps worse than
its input. The new script's extraction lies within 1.1 ps of what the
resizer read. Its hold miss of 4.1 ps sits on a scan path from a launching
register that the resizer had sized up and moved: the global route of its
new output net read more wire than the extraction, so its hold looked 9 ps
better than it was. The bank itself runs no ECO. In reqresp and the top the
later rounds repair hold on a new extraction, and sign-off reads it again.
On the changed nets the global route and the extraction agree in sum
(1,425 against 1,434 fF), but 34 nets have no global-route wire, because
all their pins lie in one routing cell.

Round two, run with the committed script of commit 08911be on the first
round's result, stopped before its first move:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_23365_/Y' and net '_05875_' at grid (15105, 58425): found route to 3 pins, expected 4
   Error: eco.tcl, 139 RSZ-0074

The net's stored guides reach a routing cell next to the one in which the
new session places the pin of wire3545, a slew buffer that round one had
added. Renewing the guides of the 758 nets that round one changed was not
enough: the same error then came on a net of a register that round one had
not added or resized. With the guides of every net renewed by a separate
global route on the first round's result (wires and extraction kept), the
script ran rounds two and three. The following table gives them.

===================================== ========== ========== ==========
Bank at 1,020 ps, renewed guides      Round one  Round two  Round three
===================================== ========== ========== ==========
Setup read by the resizer at its end  \-         -0.43 ps   -0.45 ps
Setup after extraction                -21.3 ps   -0.45 ps   -0.47 ps
Hold at FF after extraction           -4.1 ps    +5.0 ps    +4.9 ps
===================================== ========== ========== ==========

Here the round one figures read the SDC after the extraction. Round two
repaired the hold miss with one BUFx2 behind the resized register, and the
remaining setup miss is the bank's scan_out[1] port. The source was taken
out of the committed script again (commit eec4560), because the guide
renewal is not part of it, and EST-0027 stays open. The reading of the SDC
after the extraction stays.

5 Not run
=========

reqresp's global route did not end, so its detailed route, final report,
ECO rounds, views and sign-off, the top's flow and sign-off, the flat
timing and the clock-tree, cell-share and scan checks were not run at
these commits. The new ECO script ran on the bank alone, one round at a
shortened clock, and not on reqresp or the top. Release 1.0 (C6, commit
16633d2) remains the released design. CI passed 19 of 19 at commit 08911be
and at commit eec4560.
