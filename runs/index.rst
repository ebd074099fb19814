Runs
====

One row for each run that decided something. Setup figures are at the slow
corner (1.08 V, 125 C) and hold figures at the worst corner, with the
specification's uncertainties and 5% derates. Runs 1 to 8 had ideal clocks and
placement parasitics. From run 9 on, the figures of a routed level are
sign-off's (``signoff run``, extracted parasitics), and its routing figures
the flow's.

=== ======== ========== =================== ======== ========= ========= ======== ===== =========================
run commit   level      stage reached       WNS ns   TNS ns    hold ns   overflow DRC   area (placed cells, um2)
=== ======== ========== =================== ======== ========= ========= ======== ===== =========================
1   84aedd7  channel    detailed placement  -0.250   -0.856    --        --       --    223,075 (57%, 504.0 x 801.36)
2   84aedd7+ raindrop   detailed placement  -1.19    -30.47    -0.50     --       --    core 2,008 um, 44% start
3   545c0ff  channel    detailed placement  -0.166   -4.015    -0.21     --       --    590.40 x 650.16 um, 59.8%
4   545c0ff  raindrop   detailed placement  -0.52    -2.51     -0.48     --       --    core 1,857 um, 51.9% start
5   f885c7f  raindrop   failed (DPL-0036)   --       --        --        --       --    63 cells not legalized
6   352a918  channel    detailed placement  +0.144   0.000     --        --       --    590.40 x 635.04 um, 61.2%
7   352a918  raindrop   detailed placement  +0.48    0.00      -0.51     --       --    503,340 cells, 54.7%
8   d608b7f  raindrop   detailed placement  +0.50    0.00      -1.66     --       --    same floorplan, new channel views
9   bd1c4c6  channel    sign-off, routed    -0.109   -0.109    +0.066    0        0     213,136 (cells)
10  bd1c4c6+ channel    routed (flow only)  -0.065   -0.065    +0.073    0        0     flow's final report
11  3b9d4ac  channel    sign-off, routed    +0.445   0.000     +0.070    0        0     213,850 (cells)
12  62f523e  channel    sign-off OPEN       +0.445   0.000     +0.070    0        0     same layout; bench, gate-level, mutants pass
13  5ec0204* raindrop   sign-off FAIL       -1.137   -1.414    -1.973    0        0     535,200 top cells; no fill, no seal ring
14  5ec0204  channel    sign-off OPEN       +0.445   0.000     +0.070    0        0     run 12 with fill in the channel's GDS
15  5ec0204  raindrop   drc, lvs (--only)   --       --        --        --       2     run 13 sealed and filled; LVS passes
16  006a72c  channel    sign-off PASS       +0.445   0.000     +0.070    0        0     run 14 with Metal2 and Metal3 fill raised
17  79dd782  raindrop   sign-off FAIL       +0.048   0.000     +0.066    0        0     544,915 cells; 1 slew pin, 1 crossing entry
18  cb0eac6  raindrop   sign-off, tool row  +0.048   0.000     +0.054    0        0     ECO on run 17; all but the tool row pass
19  0e7062a  both       make signoff, clean +0.048   0.000     +0.054    0        0     clean checkout, one make signoff; channel PASS, top open on the tool row only; own checks pass
20  b41cdeb* E1C chan   sign-off FAIL       -1.122   -8.808    +0.068    0        0     E1C edit D repaired; slack fails, 27 checks pass; 0 frozen cells changed
21  b41cdeb* E1C top    not counted         --       --        --        --       --    final step took a channel rebuilt by a make fault; stopped
22  10397a1  both       make signoff frozen +0.048   0.000     +0.054    0        0     new machine, empty build; channel PASS, top open on the tool row only; stopped at the revision
23  9aa8ce7  E1C chan   sign-off, stopped   -0.084   -0.102    +0.062    0        --    edit G, 516 cells added; a frozen path slowed by the edit's wires; 0 frozen cells changed
24  e11ff39  E1C chan   sign-off PASS       +0.057   0.000     +0.068    0        0     edit G repaired; 518 cells added, 0 frozen cells changed; 30 checks pass
25  e11ff39  E1C top    sign-off FAIL       +0.048   0.000     +0.054    0        0     run 24's revised chip; frozen and macros fail on the frozen abstract in the top database
26  c9261ba  E1C top    sign-off FAIL       +0.048   0.000     +0.054    0        0     revised abstract on the frozen top; frozen passes, macros fails on the frozen library left in the database
27  2477899  E1C top    sign-off, tool row  +0.048   0.000     +0.054    0        0     frozen abstract library removed; frozen and macros pass; open on the tool row only
28  e3b334e  all        make signoff, clean +0.048   0.000     +0.054    0        0     release 1.0: clean clone, empty build, both chips; channels PASS, chips open on the tool row only; own checks, hand-off pass
29  cf0ff24  all        make signoff, clean +0.048   0.000     +0.054    0        0     release 1.0 rebuilt in a clone with no lock folder beside it; hand-off checksums (release-1.0)
30  dc924b0  channel8   routed (flow only)  +0.086   0.000     +0.068    0        0     498.72 x 767.34 um, 59.4% start; E1C code in the source
31  2c45e29  raindrop8  failed (DPL-0036)   -2.964   --        --        0        --    bands 40.32 um; a return net detoured 2.2 mm over a channel
32  796d2ec  raindrop8  routed, ECO, final  -0.004   -0.004    +0.059    0        0     bands 60.48 um; 4 chains of 4,664; flow's final report
33  d3c9858  channel8   sign-off FAIL       +0.086   0.000     +0.078    0        0     run 30's layout; 28 checks pass, record had no row yet
34  3a48754  raindrop8  sign-off, partial   -0.004   -0.004    --        0        --    run 32's chip; 12 checks pass by landing, LVS among them; electrical (fanout 16 on one clock buffer), slack and the routing tool row fail
36  49f44c8  all        make signoff, clean +0.048   0.000     +0.054    0        0     release 1.0 with the tree and ECO script changes: frozen chip's 25 hand-off files equal run 29's; revision still building at the record
35  f5f66cf  raindrop8  sign-off FAIL       +0.034   0.000     +0.025    0        0     rebuilt from the tree stage at 49f44c8 (fanout split, ECO setup margin); 26 pass, levels and goals among them; ir fails (VDD 2.60%), routing tool row open
37  49f44c8  channel8   sign-off PASS       +0.086   0.000     +0.078    0        0     run 30's layout; 28 checks pass
39  f5f66cf  channel8   release PASS        +0.086   0.000     +0.078    0        0     --release on run 30's layout; 29 checks pass, record among them
41  0ae1bcf  raindrop8  ir (--only)         --       --        --        --       --    run 35's routed chip with the straps joined to the ring: VDD 0.63%, VSS 0.82% (run 35: 2.60%, 1.01%)
42  345f1c6  channel8   make derivative     +0.086   0.000     +0.078    0        0     clean clone: channel8 SIGNOFF PASS 27 with run 37's figures; stopped in the top's route (class 4)
43  e794763  raindrop8  sign-off FAIL       +0.034   0.000     +0.024    0        780   rebuilt from the route at f302eda with the joined grid: ir passes (VDD 0.63%), own checks pass (EM 51.5%); drc fails on the joins (class 5)
44  f302eda  all        make signoff, clean +0.048   0.000     +0.054    0        0     release 1.0 with every shared flow change: figures equal run 28's; 50 hand-off files listed in release-1.0.sha256, frozen 25 equal run 36's
45  0436e52  derivative make derivative     +0.034   0.000     +0.024    0        0     clean clone, resumed once in it: channel8 PASS 27; raindrop8 OPEN on the tool row only, 28 pass, DRC and IR (0.88%) among them; own checks, hand-off
46  0436e52  raindrop8  ir (--only)         --       --        --        --       --    run 43's routed chip with its joins replaced by the new ones (12 VDD, 26 VSS): VDD 0.88%, VSS 0.84%; EM 91.3% (own check)
47  0436e52  raindrop8  release FAIL        +0.034   0.000     +0.024    0        0     --release on run 45's layout; 29 checks pass, record among them; routing fails on the tool row alone
49  40b3587  spare base channel8_spare FAIL +0.105   0.000     +0.068    0        0     first pass: 25 checks pass; grid, ir (class 2) and electrical (class 3) fail; top global route -1.122 ns (class 1)
49  c550ab8  spare base make spare, stopped +0.040   0.000     +0.063    0        0     second pass: channel routed clean with output blockages (flow figures); stopped when its machine was replaced; run 51 repeats it
48  3700f30  all        make signoff, clean --       --        --        --       --    release 1.0 in a fresh clone on three shared cores; its chip in sign-off at the landing, not finished
50  3700f30  derivative make derivative     +0.034   0.000     +0.024    0        0     release 1.1 in a fresh clone: channel8 PASS 27, raindrop8 OPEN on the tool row (28 pass), own checks; HANDOFF PASS, 25 files equal release-1.1.sha256
51  3700f30  spare base make spare, clean   +0.241   0.000     +0.069    0        0     channel8_spare PASS 28; raindrop8_spare OPEN on the tool row, 29 pass; own checks; 25 hand-off sums
52  ce7a14f  spare rev. make metal          +0.241   0.000     +0.070    0        2     first pass: g11 2 markers, g12 clean; FAIL on drc (2 Metal2 spacing at unheld patches) and gatesim (synth, seed1)
52  129b05e  spare rev. make metal          +0.241   0.000     +0.070    0        0     second pass, held patches: SIGNOFF FAIL, 29 pass (drc, frozen, goals among them); gatesim fails on one seed (class 6); routing open on the tool row
53  ce7a14f  channel8_s release PASS        +0.040   0.000     +0.070    0        0     signoff run --release -j 3 on run 51's channel8_spare: 29 checks pass, record among them
54  519d825  spare base release FAIL        +0.241   0.000     +0.069    0        0     signoff run --release -j 6 on run 51's raindrop8_spare: 30 pass, record among them; routing fails on the tool row alone
55  0a23f4c  spare rev. release FAIL        +0.241   0.000     +0.070    0        0     signoff run --release -j 8 on run 52's raindrop8_metal: 30 pass, record among them; gatesim (class 6) and the tool row fail
56  b0cca4e  all        make signoff, clean +0.048   0.000     +0.054    0        0     release 1.0 in a fresh clone: channel PASS 27, raindrop OPEN on the tool row (28 pass), channel_eco PASS 29, raindrop_eco OPEN (29 pass); own checks; HANDOFF PASS, 50 files equal release-1.0.sha256
57  b0cca4e  spare base make spare, kept    +0.241   0.000     +0.069    0        0     run 51's databases signed off again: channel8_spare PASS 28, raindrop8_spare OPEN on the tool row (29 pass); own checks; HANDOFF PASS 25; make spare-gates 69 of 69 on each netlist (3fe1263)
58  3fe1263  spare rev. signoff run         +0.241   0.000     +0.070    0        0     run 52's raindrop8_metal signed off again with the gatesim tool row (class 6): SIGNOFF OPEN, 29 pass, gatesim and routing on tool rows; make metal-gates 65 of 65 on each netlist
59  46bb0e0* channel    sign-off PASS       +0.445   0.000     +0.070    0        0     top-level mends, fresh clone: 28 checks pass, run 28's figures; hand-off files equal the list before the mends
59  46bb0e0* raindrop   sign-off FAIL       +0.284   0.000     +0.073    0        0     28 pass; electrical: 304.5 fF of 300 at place8934/X; routing tool row; own checks pass (chains of 3,686); E1C revision stopped in its channel edit
60  46bb0e0  channel8   sign-off PASS       +0.086   0.000     +0.078    0        0     top-level mends, fresh clone: 28 checks pass, run 45's figures
60  0ffba6e  raindrop8  ECO, stopped        +0.120   0.000     --        0        0     first global route -2.383 ns (TNS -74.3); two legalized repair rounds gave +0.021 ns; routed clean; stopped in the post-route ECO's reroute
61  46bb0e0  channel8_s sign-off PASS       +0.040   0.000     +0.070    0        0     28 checks pass, run 51's figures; channel hand-off equals the list before the mends; new base list written
61  46bb0e0  spare base sign-off, running   --       --        --        0        0     17 checks passed, routing open on the tool row, when the landing came; no verdict
62  46bb0e0  spare rev. sign-off, running   --       --        --        0        0     spare_g11 left 2 markers, spare_g19 routed the 20 nets clean; 9 checks passed (frozen, lvs among them) when the landing came
63  f2e5de7  all        ECO, cut off        +0.284   0.000     --        0        0     frozen chip's ECO buffered net8966 and net8934 for capacitance (final +0.284 ns); E1C channel edit routed clean; cut off with the machine before any sign-off run ended, build lost
64  bf07411  raindrop8  ECO, cut off        +0.252   0.000     --        0        0     first ECO at f2e5de7: +0.120 ns, then -0.016 ns in the final extraction at dmp_rdata[22]; with the 0.25 ns margin +0.252 ns in the ECO; cut off, build lost
65  bf07411  spare base ECO, cut off        +0.285   0.000     --        0        0     first ECO: +0.140 ns, then -0.024 ns in the final extraction; with the 0.3 ns margin +0.285 ns in the ECO, net9421 buffered for capacitance; cut off, build lost
66  bf07411  spare rev. not reached         --       --        --        --       --    the revision on run 65's base did not start before the cut
67  c278002  channel    sign-off PASS       +0.445   0.000     +0.070    0        0     empty build, fresh clone: 28 checks, run 59's figures; hand-off files equal the list before the mends
67  c278002  raindrop   sign-off OPEN       +0.284   0.000     +0.073    0        0     29 pass, routing on the tool row; ECO buffered net8966 and net8934 for capacitance; own checks pass; hand-off list written
67  c278002  E1C chan   sign-off PASS       +0.057   0.000     +0.068    0        0     30 checks (frozen, goals among them); edit added 516 cells and routed clean, repair rerouted 22 nets
67  c278002  E1C top    sign-off OPEN       +0.284   0.000     +0.073    0        0     30 pass (frozen, goals), routing on the tool row; 6 channels take the revised abstract; own checks pass; hand-off list written
68  c278002  channel8   sign-off PASS       +0.086   0.000     +0.078    0        0     28 checks, run 60's figures
68  c278002  raindrop8  sign-off, stopped   --       --        --        0        0     electrical: u_loop_sram A_DIN[58] 0.5953 ns of 0.5952 (slow, both modes) after the ECO's route lengthened its wire; stopped after 12 checks, slack among them
68  21c8adb  raindrop8  sign-off OPEN       +0.193   0.000     +0.066    0        0     from the ECO with a 10% slew margin at the engine SRAMs' inputs (net8168 buffered); 29 pass, routing on the tool row; own checks pass; hand-off list written
69  c278002  channel8_s sign-off PASS       +0.040   0.000     +0.070    0        0     28 checks, run 61's figures; channel hand-off equals the list before the mends
69  c278002  spare base sign-off OPEN       +0.113   0.000     +0.074    0        0     29 pass, routing on the tool row; ECO buffered net9421 for capacitance; flat timing fails -0.600 ns (scan_in[1], func slow); gates 69 of 69; list written
70  c278002  spare rev. sign-off OPEN       +0.114   0.000     +0.074    0        0     spare_g11 2 markers, spare_g19 clean; 29 pass (frozen); routing and gatesim (seed 3, class 6) on tool rows; flat timing as the base; masks metal and via only
71  df57ca6  spare base ECO, final, stopped --       --        --        0        0     ECO removed hold12570 at channel 1's scan_in pin; hold12354 drove the joined wire (2.16 ns): flat func slow -1.498 ns on the flow's netlist; stopped before sign-off
72  156bb6a  spare base sign-off OPEN       +0.113   0.000     +0.074    0        0     ECO made hold12569 a buf_4 (scan_in[1]); 29 pass, routing on the tool row; own checks pass, flat timing +0.040 ns (scan_in[1] +0.307 ns); list written anew
73  156bb6a  spare rev. sign-off, stopped   -0.505   -1.249    --        0        0     spare_g19 left metal_irq_next at antenna ratio 203.09 of 200, so spare_g20 was taken; slack failed at spare_g20_ff0/D; stopped
74  ce35db6  spare rev. sign-off OPEN       +0.114   0.000     +0.074    0        0     diode0 on irq_next; spare_g11 2 markers, spare_g19 clean (8 cells); 29 pass (frozen, goals); routing and gatesim (seed 3, class 6) on tool rows; own checks pass; masks metal and via only
75  ce35db6  releases   ECO to hand-off     --       --        --        --       --    releases 1.0 and 1.1: ECO stages ran again at 156bb6a (same databases), bonding at ce35db6; hand-offs equal their lists (50 and 25 files)
76  f954719  channel    sign-off PASS       +0.445   0.000     +0.070    0        0     empty build, TopMetal2 grid spaced 5 um; bench of 7f82ab9; run 67's figures
76  f954719  raindrop   sign-off OPEN       +0.199   0.000     +0.071    0        0     29 pass, routing on the tool row; ECO 12 cells, 22 nets; TM2.bR 0 markers (scratch script, 33 at 6d484bd); own checks pass; list written anew
76  f954719  E1C chan   sign-off PASS       +0.057   0.000     +0.068    0        0     30 checks (frozen, goals among them), run 67's figures
76  f954719  E1C top    sign-off OPEN       +0.199   0.000     +0.071    0        0     30 pass (frozen, goals), routing on the tool row; own checks pass; hand-off equals the new list (50 files)
77  f954719  channel8   sign-off PASS       +0.086   0.000     +0.078    0        0     run 68's figures
77  f954719  raindrop8  sign-off FAIL       +0.231   0.000     +0.078    0        0     gatesim fails on the final netlist (seeds 1 and 3, second arm); routing on the tool row; own EM check fails (6 segments not found); TM2.bR 0 markers
78  f954719  channel8_s sign-off PASS       +0.040   0.000     +0.070    0        0     run 69's figures
78  f954719  spare base ECO, failed         --       --        --        --       --    ODB-0373: the ECO connects an iterm to the dont_touch net strobe_core; base and revision not built
79  add982e  raindrop   ECO again           +0.199   0.000     +0.071    0        0     gating-check repair resizes no cell; the same 7_eco.odb byte for byte; hand-off equals its list (50 files)
79  5ad3501  raindrop8  sign-off OPEN       +0.231   0.000     +0.078    0        0     run 77's layout (ECO again at add982e: same database); 28 pass, routing and gatesim on tool rows; own checks pass (EM 29.7%); gate-level 69 of 69 each netlist; list written (top's 9 files new)
80  add982e  spare base sign-off OPEN       +0.005   0.000     +0.071    0        0     run 78 to routing; ECO: u_alpha_gate enable -0.191 to +0.943 ns (_22665_ nor2_2), 1 scan delay cell a buffer, 1 cap buffer; 28 pass, routing and gatesim (seed 1) on tool rows; own checks pass; list written (top's 9 files new)
81  9fac625  spare rev. sign-off OPEN       +0.003   0.000     +0.071    0        0     64 route iterations: spare_g19 clean (g11: 1 marker, 1 antenna net); 20 nets rerouted; 29 pass (frozen, goals); routing and gatesim on tool rows; own checks pass; masks metal and via only
=== ======== ========== =================== ======== ========= ========= ======== ===== =========================

Records:

* :doc:`sizing`: cell counts of the first synthesis and the choice of six channels.
* :doc:`floorplan-derivation`: outlines of both levels (runs 3 to 7).
* :doc:`placement-timing`: the placed paths that led to RTL changes (runs 1, 2 and 4).
* :doc:`channel-routing`: the channel's clock tree, routing and first sign-off runs (runs 9 to 11).
* :doc:`raindrop-first-pass`: the top's scan, clock trees, routing and first full sign-off (run 13;
  ``*`` marks scripts that differ from the commit, as the record says).
* :doc:`own-checks`: the project's own checks and the bad inputs that made each fail once.
* :doc:`fill`: fill density of the routed channel and chip, and the fill rules that the PDK's DRC found.
* :doc:`raindrop-closure`: the top's misses of run 13 by class, their causes and fixes, runs 17 to 19 and 22.
* :doc:`eco-e1c`: the E1C pilot revision, its edits A to G and runs 20, 21 and 23 to 27.
* :doc:`release-1.0`: run 28, the release runs, the tool row tried again and an antenna probe at the chip.
* :doc:`derivative`: the eight-channel derivative, runs 30 to 46.
* :doc:`spare`: release 1.2, the spare base and its metal-only revision, runs 48 to 58.
* :doc:`top-mends`: the top-level mends of every release, their tests and the post-route ECO mends, runs 59 to 75.
* :doc:`grid-spacing`: the TopMetal2 spacing of the top grid (rule TM2.bR), runs 76 to 81.
