.. ============================================================================
.. c8_request_stage.rst  Runs C8, C9 and F9, and release 1.1
.. ============================================================================

=====================================================
Runs C8, C9 and F9: the request stage and release 1.1
=====================================================

1 The request stage
===================

Flat timing on release 1.0 (run F8) failed on the request ports into
reqresp, with setup at -46.9 ps on req_vmid[11]. The request stage compared
the six incoming requests with each other on the way into S0, so a 60-bit
equality tree sat behind the top's port buffer and wire, reqresp's hold
padding and a high-fanout input buffer. reqresp's worst path into S0 on its
own, in C6's final database at its old 587 ps budget:

.. code-block:: text

   Startpoint: req_va[239] (input port clocked by core_clk)
   Endpoint: u_request_stage.s0_same_page[16]$_DFF_P_
                         587.0  854.7 v input external delay
        1    3.2   20.2   29.5  887.7 v hold9744/Y (BUFx2_ASAP7_75t_L)
        1    0.7    9.4   26.1  913.8 v hold8526/Y (BUFx2_ASAP7_75t_L)
        1    3.2   20.1   27.8  941.6 v hold9745/Y (BUFx2_ASAP7_75t_L)
        5   15.9   70.5   42.9  984.5 v input288/Y (BUFx2_ASAP7_75t_SL)
        1    0.5   15.1   52.4 1036.9 ^ _45129_/Y (XNOR2x2_ASAP7_75t_SL)
        1    6.0   72.3   59.2 1096.1 ^ _45132_/Y (AND5x1_ASAP7_75t_SL)
        1    6.0   71.6   62.8 1158.9 ^ _45143_/Y (AND4x1_ASAP7_75t_SL)
        1    3.1   41.4   53.4 1212.3 ^ _45179_/Y (AND4x1_ASAP7_75t_SL)
                               16.1   slack (MET)

The 16 ps of slack that reqresp saw on its own were lost in flat timing,
where the top's port path (up to 57.4 ps) and the clock between the bank
register that the budget counts from and the S0 register (63 ps once
derated) come on top.

S0 now holds only the request registers, and the S0 pairs are compared in
S1 from the S0 flops, beside the compares of replay heads with S0 requests
that were there already (doc/spec.rst section 11). The page offset no longer
reaches reqresp, whose request port is req_vpn. reqresp's req\_ maximum is
650 ps, the top's 587 ps and the port path that F8 measured, and its
refill\_ minimum is 20 ps. The banks' scan_in maximum in func is 700 ps,
derived from the floorplan (doc/spec.rst section 10.2). The ECO rounds now
estimate parasitics from placement before they read the extraction, so that
the nets that they change are timed with wire.

2 Run C8: the hold padding overflows global routing
===================================================

``make signoff`` was started at commit 9a090b0 in a fresh clone with an
empty build folder. The bank flow and sign-off passed (SIGNOFF PASS, the
lock checked). reqresp placed with setup at -0.6 ps, against +2.3 ps in C6,
and its worst path was the replay-head loop of S1, as in C6. Its global
route then stopped:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              202923        157156           77.45%             5 /  0 / 161
   M3              288078        231369           80.31%             0 /  3 / 127
   M4              220674        128814           58.37%             6 /  1 / 352
   M5              212514         96034           45.19%             0 /  3 / 151
   Total           924189        613373           66.37%            11 /  7 / 791
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 469 congested cells of the routing grid, 439 lay in the strip
between the request pins and the logic (x below 10 um), 367 of them
between y = 60 and 90 um. Hold repair after the tree had inserted 3,308
BUFx2, against 2,050 in C6, for a worst hold slack of -73.4 ps against
-58.1 ps. Each request pin now drives its S0 register alone, so its input
buffer is fast and the -30 ps minimum needs more padding than when the
same buffer drove the compare. The following table counts the cells in
the strip at x below 12 um after the tree.

===================== ========= ========= =========
Strip, x below 12 um  C6        C8        C9
===================== ========= ========= =========
Hold cells            1,791     2,694     1,000
Cell area             756 um2   904 um2   815 um2
===================== ========= ========= =========

Hold repair after the tree now may use the HB delay cells
(HOLD_DELAY_CELLS in flow/dtlb_reqresp/config.mk, applied in
flow/scripts/post_cts.tcl). They stay barred for every other repair,
because the resizer takes them as slow buffers. The repair chose HB4xp67
and met hold with 1,272 of them (129.8 um2, 2.80% of the cell area), where
C8 had needed 3,308 BUFx2 (241.2 um2). The padding sits on each S0
register's own input: in C9's routed database no request input shares a net
with other logic before its S0 register.

3 Run C9: make signoff at 1c8ce2b
=================================

``make signoff`` was started again at commit 1c8ce2b, with the HB cells
freed for reqresp's hold repair, in a fresh clone with an empty build
folder. The clone stood beside a link to the lock, so that each level's
recorded sign-off found and checked it. The following table gives reqresp's
stages against C6.

=============================== ============ ============
reqresp                         C6           C9
=============================== ============ ============
Synthesized cells               26,160       26,866
Setup at placement              +2.3 ps      -0.6 ps
Hold padding after the tree     2,050 BUFx2  1,272 HB4xp67
Setup after the tree            0.0 ps       +0.1 ps
Global route overflow           0            0
Global route, with its repair   54 min       95 min
Setup at global route           -22.6 ps     -29.5 ps
Setup after routing             -49.4 ps     -77.1 ps
Setup TNS after routing         -4,661 ps    -18,628 ps
Setup after ECO round 1         -23.9 ps     -90.5 ps
Setup after ECO round 3         +3.9 ps      stopped in round 2
=============================== ============ ============

The bank gave SIGNOFF PASS with the lock checked, and again under
``signoff run --release`` at commit acb1f99 (28 passed). reqresp's global
route carried no overflow, and its detailed route ended with 0 violations.
Its routed setup was 28 ps worse than C6's, with four times the TNS. The
worst path runs from an S0 register through the new pair compare and the
slot choice to a lookup\_ flop:

.. code-block:: text

   Startpoint: u_request_stage.s0_vpn[23]$_DFF_P_
   Endpoint: lookup_vpn[20]$_DFF_P_
      1    1.20   28.96   63.42  337.34 v u_request_stage.s0_vpn[23]$_DFF_P_/QN
     11   38.32   54.83   31.04  368.48 v place7361/Y (BUFx6f_ASAP7_75t_L)
                 245.31   81.43  449.92 v place7360/A (BUFx2_ASAP7_75t_L)
      4    7.21   44.93   74.05  523.97 v place7360/Y (BUFx2_ASAP7_75t_L)
      1    0.57   14.40   39.03  563.67 v _31366_/Y (XOR2x2_ASAP7_75t_L)
     ...
     21   25.82  171.24   82.59 1026.46 ^ place5976/Y (BUFx2_ASAP7_75t_L)
     34   40.78  117.82   76.07 1129.39 ^ place5975/Y (BUFx5_ASAP7_75t_L)
                                -77.05   slack (VIOLATED)

Each S0 field now feeds the compares of five other S0 requests as well as
the six replay heads, the replay entries of its port and the candidate
multiplexer, while the placer keeps the S0 registers beside their pins.
On this path the register's buffer tree spends 81 ps on one wire with a 245 ps slew
before the compare starts. The pair compare has the depth of the head
compares, as planned, but its loads lengthen the wires into every compare.
C6 computed these flags from the pins, where the same loads hung on the
request wires in the strip beside the pins.

The ECO rounds ran with a placement estimate made before the extraction was
read (commit 9a090b0). Round one repaired 181 endpoints with 21 resized
cells and six buffers and read +5.0 ps, but its extraction read -90.5 ps.
Round two stopped in its slew repair after 62 threshold-voltage swaps:

.. code-block:: text

   ECO swap: 62 cells swapped to SLVT, 0 hold buffers removed
   [ERROR EST-0104] inconsistent parasitics state
   Error: eco.tcl, 124 EST-0104

With reqresp's flow failed, the top, the remaining sign-offs and the flat
timing were not run. The placement estimate was taken out of the ECO
script again (commit 08b644d), and EST-0027 stays open.

In the routed database of C9 every request input reaches its S0 register
on a branch of its own. No net between a req\_ pin and its S0 register
feeds other logic, and the 372 branches hold 372 input buffers, 978
HB4xp67 and six AND3 cells of the valid flags, at most four cells deep.
The 72 page-offset inputs no longer reach reqresp.

4 The request paths before and after
====================================

reqresp's worst path into S0, on its own with its own budget, is given in
the following table with its worst S1 path. C6's figures are those of its
final database after the three ECO rounds, C9's those of its routed
database before them.

======================== ======================= =======================
Path                     C6 (587 ps, final)      C9 (650 ps, routed)
======================== ======================= =======================
Into S0                  +16.1 ps, compare       +0.8 ps, padding only
From S0 (S1)             +8.2 ps                 -77.1 ps
======================== ======================= =======================

The path into S0 now holds an input buffer and three HB4xp67, and nothing
else, but the delay cell that hold repair chose gives 95 to 107 ps each at
SS, so the padding for a shortfall of 73 ps at FF takes 287 ps at SS:

.. code-block:: text

                      650.0  926.5 v input external delay
     1    1.6   14.5    2.9  929.5 v req_vpn[106] (in)
     1    2.6   52.4   95.4 1024.9 v hold10245/Y (HB4xp67_ASAP7_75t_L)
     1    2.6   52.8  107.3 1132.2 v hold9292/Y (HB4xp67_ASAP7_75t_L)
     1    2.9   20.3   39.4 1171.5 v input231/Y (BUFx2_ASAP7_75t_L)
     1    1.1   32.7   84.5 1256.0 v hold9293/Y (HB4xp67_ASAP7_75t_L)
                               0.8   slack (MET)

Flat timing was not run on C9. It adds the 63 ps of clock that F8 measured
between the bank register that the budget counts from and the S0 register,
so by reasoning, not by measurement, this path would miss there by about
60 ps. Two causes remain for the next attempt. The hold
padding must be sized at FF without costing its ratio at SS, which a
smaller delay cell or BUFx2 on the branches does, at the routing cost that
C8 showed. And S1 must drive the pair compare from registers placed at the
compare, such as a copy of the S0 fields for it, or take the compare back
in front of S0 without the port path in front of it.

5 Other work at this commit
===========================

The top's control draw of mutants no longer leaves a survivor. The bridge
run sweeps a core reset against a cut entry read whose answer still sits
in the fabric half's synchronizer (21 cases), and catches a core half that
loads its answer's tag when it takes a command. The draw gives 30 of 30 and
20 of 20, coverage 100% of lines and branches. The order and reset runs now
reach the two cases that the review of the request stage found in no run
(doc/design_review.rst, C5, C8 and C11). CI passed 19 of 19 on acb1f99.

The bank's recorded sign-off in C9 found the lock and checked it, because
the clone was placed beside a link to it.

Not run at this commit: reqresp's ECO rounds to the end, reqresp's and the
top's sign-off, the clock-tree and flat-timing checks, the hand-off and
the release runs of reqresp and the top. Release 1.0 (C6, commit 16633d2)
remains the released design.

6 Picture
=========

runs/pictures/dtlb_reqresp_route_c9.png shows reqresp's routed database
of C9 before its ECO rounds, made with scripts/dump_layout.tcl and
scripts/layout_picture.py. Registers are orange and logic blue, with the
request pins on the west edge. After the tree, 367 of the 372 request
registers of S0 lie within 12 um of the west edge, beside their pins (262
of 387 in C6), so their wires to the compares and the slot choice of S1
cross much of the partition.
