===================================================================
027: make signoff from a clean clone, release 2.0, 2 configurations
===================================================================

We cloned the repository at commit ``ebcb357`` into an empty folder beside
the folder that holds the specification's lock (no ``build/``) and ran::

  make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN="run 027"

It built release 1.1's layout from synthesis at 7.5 ns, made ECO 1, ECO 2
and ECO 3 on it in turn (release 1.4, the start of the ``[frozen]``
comparison), built release 2.0 from its own synthesis, signed release 2.0 off
at 120 and 133 MHz, one configuration after the other, and ran every own
check on its layout. It took 2 hours 31 minutes 22 seconds on 8 cores and ended with exit 0,
with ``make test`` running beside it at the lowest priority for its first
26 minutes.

Two earlier starts of this run were stopped. The first was stopped to add the
spreading of the clock drivers (run 026). Its sign-off process outlived the
stop and wrote into the second start's folder, which sign-off then refused,
so the second was stopped as well. Run 027 is the third, in a new folder,
with no other sign-off running.

The five layouts are byte for byte those of the working copy: ``fill.def`` of
release 1.1 equals run 017's, those of releases 1.2 to 1.4 equal runs 019,
022 and 024, and release 2.0's and its island list equal those that ``make
rev2`` built in the working copy from the same commit. The hand-off views'
first line names commit ``ebcb357c3524`` and run 027. ``runs/signoff.csv``
has rows for both configurations.

Sign-off
========

Both configurations gave SIGNOFF PASS with the lock check passed::

  SIGNOFF PASS fusion_blender_rev2: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS fusion_blender_rev2_133: 30 passed; not applicable: rebuilt, levels, faults, record
  PASS  frozen       3 of 3 items passed      pins 0 changes, pin_order 0, outline 0
  PASS  goals        2 of 2 items passed      (3 of 3 at 133 MHz, with period_ns <= 7.5)
  PASS  electrical   19 of 19 items passed    (fanout at most 8 everywhere)
  PASS  drc          3 of 3 items passed      862 KLayout rules, no marker
  PASS  lvs          11 of 11 items passed    204,724 instances, 56,854 nets, 246 ports
  PASS  coverage     99.494% lines, 98.281% branches; mutants 28/30 and 20/20

``record`` is not applicable because the run wrote the figures. The worst
paths are the SRAM reads of ``u_cache_bank_1`` (setup +1.006 ns at 120 MHz,
+0.173 ns at 133 MHz), and hold at fast is +0.0595 ns on the shift path from
``spare_i43_flop_1`` to the next scan input.

Own checks
==========

``make rev2-own-checks`` passed every step::

  islands rev2: PASS   (82 islands, 1,842 cells; clk 192.9 um, hclk 183.2 um at most;
                        164 of 164 spare flops clocked, reset, on scan_en and on exactly one chain;
                        no other net over a spare, 5,250 spare pins reachable)
  reset tree: PASS     (depth 4 and 3, 242 nets of at most 8 loads, 1,653 reset flops)
  north channel        PASS no gcell over capacity in the north channel (19 islands)
  pins                 rev2/pins.tsv holds release 1.4's 244 signal pins
  island distance      every flop within 200 um of a spare flop of its clock after detailed placement
  gate-registers       +test=registers and +test=resets: BENCH PASS on the routed netlist
  model                34 passed, 0 failed
  scan flush           pass, 8 chains, 7,527 flops
  clock tree           pass: clk 1.403 to 1.873 ns at slow, skew 0.470 ns; hclk 0.044 ns
  top metal, floorplan and layers: pass
  sky130 reference     EQUIVALENT; frames identical, 16,384 pixels; four-state run passed; ring bench passed
  proofs               synthesized netlist EQUIVALENT to the RTL; layout EQUIVALENT to it from the reset
  hand-off LEF, SDC, Liberty of both grades: pass (Liberty within 6.4, 3.2 and 1.7 ps)
  em                   PASS at both rates (least margins 1.26 and 1.14 under the bound)

Each new check was seen to fail on its bad input, on the same layout in the
working copy: ``rev2-islands-check-bad`` (a Metal2 segment across a spare, a
spare flop's CLK on a tie net, an ``hclk`` flop moved 2,678 um from its
spares, a spare's Q with a second load, a second load between a delay cell
and a spare's SCD, a chain loop, a pending row that is not needed),
``rev2-reset-tree-bad`` (a ninth load on a leaf, a flop's reset off the
tree), ``rev2-north-channel-bad``, ``rev2-pins-check-bad``,
``rev2-equiv-bad`` and ``rev2-gate-registers-bad`` (release 1.4's netlist
reads 0x46421301). ``make rev2-selftest`` caught every bench fault,
``id_word`` among them::

  id_word          +test=bus_errors +part=id as expected: ERROR at 708.185 ns: ID read 0x008 size 0: RESPONSE_OKAY with 0x46422001, expected OKAY with 0x46422000

Release 2.0 against release 1.4
===============================

Release 1.4's figures are run 024's, and its recovery, removal and clock
figures come from ``signoff run --only slack,clocks`` on the same layout in
the working copy.

=============================================  =========================  =========================
figure                                         release 1.4 (run 024)      release 2.0 (run 027)
=============================================  =========================  =========================
setup, slow, 120 / 133 MHz                     +1.012 / +0.179 ns         +1.006 / +0.173 ns
setup, typical, 120 / 133 MHz                  +2.418 / +1.702 ns         +2.384 / +1.735 ns
setup, fast, 120 / 133 MHz                     +2.961 / +2.151 ns         +2.936 / +2.186 ns
hold, fast / slow, both grades                 +0.061 / +0.211 ns         +0.060 / +0.275 ns
shift mode, setup slow / hold fast             +15.84 / +0.061 ns         +18.36 / +0.060 ns
recovery, slow, 120 / 133 MHz                  +1.442 / +1.025 ns         +1.392 / +0.976 ns
removal, fast / slow                           +0.124 / +0.454 ns         +0.195 / +0.560 ns
``clk`` insertion, latest at slow; skew        1.871 ns; 0.528 ns         1.873 ns; 0.470 ns
``clk`` skew, typical / fast                   not recorded               0.304 / 0.209 ns
``hclk`` insertion, latest at slow; skew       1.012 ns; 0.088 ns         0.981 ns; 0.044 ns
SRAM clock lead, and skew room at slow         0.3 ns on estimates;       0.4 ns on extracted wires
                                               0.072 ns                   (0.30 for two banks);
                                                                          0.130 ns
AHB read data path, slow / typ / fast          +1.275 / +4.483 / +6.190   +3.515 / +5.687 / +6.921
reset tree depth, core / ``hresetn``           about 30, by repair        4 / 3 levels, fanout 8
scan chains                                    927, 925, 925, 926, 925,   949, 947, 947, 948, 947,
                                               925, 926, 884              947, 948, 894
synthesized cells; cell area                   44,326; 941,285 um2        44,516; 952,373 um2
utilization, routed                            55.8%                      56.0%
wire length                                    2.801 m                    2.849 m
power, workload, typical, 120 / 133 MHz        63.65 / 70.69 mW           65.74 / 72.99 mW
power, bound, fast, 120 / 133 MHz              253.4 / 281.2 mW           255.3 / 283.3 mW
static IR drop, worst rail, 120 / 133 MHz      0.118% / 0.131%            0.129% / 0.144%
EM, rails under the bound, 120 / 133 MHz       1.23 / 1.11                1.26 / 1.14
EM, rails under the workload                   2.05 / 1.85                1.81 / 1.63
EM, clock nets                                 2.19 / 1.97                1.93 / 1.74
DRC and LVS                                    clean                      clean
=============================================  =========================  =========================


What worsened, and why:

* Setup at slow falls by 6 ps in both grades, and at typical and fast at
  120 MHz by 34 and 25 ps. The worst path is now the read of
  ``u_cache_bank_1``, whose clock the ECO stage can move only in steps of a
  buffer size; the paths differ because the whole layout is new.
* Hold at fast falls by 1.3 ps, to +0.0595 ns, on the shift path from
  ``spare_i43_flop_1`` to its chain neighbour: the spare flops are on the
  chains now.
* Recovery at slow falls by 50 ps (120 MHz) and 49 ps (133 MHz), on ``rst_n``
  into the reset synchronizer, whose clock arrives earlier in the new tree.
  The designed trees themselves have more room than release 1.4's chains.
* Power under the workload rises by 2.1 and 2.3 mW, IR drop by 0.011 and
  0.013 points, and the cell area by 11,088 um2: 164 spare flops now sit on
  the clock trees, and the islands hold 1,842 cells against 1,430.
* The least EM margins under the workload and on the clock nets fall, on a
  ``VDD`` rail and on a gated clock net with a narrow Metal1 wire of the new
  tree.
* The scan chains are longer by design, and the utilization rises by
  0.2 points.

What was not run
================

Density rules, the inside of the SRAMs and RMS heating are not checked, as in
release 1.4. ``make test`` in a fresh clone of ``ebcb357`` with an empty home passed in
35 minutes 47 seconds at the lowest priority beside this run, and in
33 minutes 16 seconds on an otherwise idle machine once this run had ended. That is
over the 20-minute aim: release 2.0's bench with coverage and mutants takes
about 21 minutes and its bench at 133 MHz another 10, one after the other.

Excepted endpoints
==================

Sign-off's exceptions check counts the endpoints that the timing exceptions
cover: 3,708 in release 1.4 and 4,016 in release 2.0, under the same 16
exceptions. Each mode has eight: case analysis on ``scan_en`` and
``test_mode``, a ``set_max_delay`` and a ``set_false_path -hold`` each way
between ``clk`` and ``hclk``, and a ``set_max_delay`` and a ``set_false_path
-hold`` from ``rst_n``. The count adds up, over the twelve path exceptions,
the endpoints of the paths that each one selects, so an endpoint under two of
them counts twice and case analysis counts none. From ``signoff run
--only exceptions`` on each layout::

  release 1.4  figures: exceptions=16 excepted_endpoints=3708 max_delays_ns=48.333
  release 2.0  figures: exceptions=16 excepted_endpoints=4016 max_delays_ns=48.333

``make rev2-excepted`` runs that check on both layouts and then lists the
endpoints of each exception in the timer, on each run's own netlist,
parasitics and effective constraints at the slow corner
(``checks/excepted_endpoints.tcl``). The path exceptions are taken out, the
delay limits are put back, and the ends of each exception's paths are
collected at setup and at hold. ``checks/excepted_endpoints.py`` then
compares the two releases by endpoint name and fails if either release's
lists do not add up to sign-off's total, if a file is missing, or if an
endpoint that is not on a spare cell is newly covered. Both releases add up,
exception by exception. The check took 7 minutes 17 seconds on 4 threads from
an empty folder.

==============================================  ================  ======  ==========  =================================================
exception                                       endpoints in 1.4  in 2.0  difference  new endpoints
==============================================  ================  ======  ==========  =================================================
func: set_max_delay 8.333 -from clk -to hclk    4                 4       0           none
func: set_max_delay 8.333 -from hclk -to clk    412               412     0           none
func: set_max_delay 8.333 -from rst_n           3                 3       0           none, _39338_/A1 (sg13g2_mux2) renamed _39089_/A1
func: set_false_path -hold -from clk -to hclk   4                 4       0           none
func: set_false_path -hold -from hclk -to clk   412               412     0           none
func: set_false_path -hold -from rst_n          3                 3       0           none, _39338_/A1 (sg13g2_mux2) renamed _39089_/A1
shift: set_max_delay 40 -from clk -to hclk      4                 4       0           none
shift: set_max_delay 40 -from hclk -to clk      412               412     0           none
shift: set_max_delay 40 -from rst_n             1,019             1,173   +154        154 spare flop RESET_B
shift: set_false_path -hold -from clk -to hclk  4                 4       0           none
shift: set_false_path -hold -from hclk -to clk  412               412     0           none
shift: set_false_path -hold -from rst_n         1,019             1,173   +154        154 spare flop RESET_B
func: set_case_analysis 0 scan_en               -                 -       -           not counted
func: set_case_analysis 0 test_mode             -                 -       -           not counted
shift: set_case_analysis 1 scan_en              -                 -       -           not counted
shift: set_case_analysis 1 test_mode            -                 -       -           not counted
total                                           3,708             4,016   +308
==============================================  ================  ======  ==========  =================================================

The whole difference of 308 is in shift mode, under the two exceptions from
``rst_n``, 154 endpoints each. They are the ``RESET_B`` pins of the 154 spare
flops on ``clk``, which hang on the core reset tree in release 2.0. In shift
mode ``test_mode`` bypasses the reset synchronizer, so ``rst_n`` reaches every
sink of that tree. The 10 spare flops on ``hclk`` sit on the ``hresetn``
tree, which no exception covers, so their recovery and removal are timed in
full. Release 1.4's 130 spare flops had ``CLK`` and ``RESET_B`` on tie cells
and were no endpoints. The spare flops' ``D`` is tied low, and their ``SCD``
pins are shift paths within one clock, so neither is under an exception.

No functional path is among the newly excepted endpoints. Every endpoint
that is new in release 2.0 is a spare flop's ``RESET_B`` reached from
``rst_n``. The crossing exceptions cover the same 412 and 4 endpoints, name
for name, and the shift-mode ``rst_n`` exceptions keep all 1,019 of release
1.4: the ``RESET_B`` of 1,016 functional flops and of the two synchronizer
flops, and the ``D`` of the core reset's synchronizer on the AHB side. In
functional mode the ``rst_n`` exceptions cover the two synchronizer flops and
the ``rst_n`` input (``A1``) of the core reset's test mux, which synthesis
named ``_39338_`` in release 1.4 and ``_39089_`` in release 2.0. Note that
the mux input holds no check. It is an endpoint only because a
``set_max_delay`` without ``-to`` times the pin where case analysis on
``test_mode`` stops the path, and the hold false path counts it as well
because the count takes setup and hold paths alike.

``make rev2-excepted-bad`` was seen to fail the comparison on three spoiled
inputs: the total in a copy of release 2.0's report raised by one
(``FAIL 2.0: the exceptions cover 4016 endpoints here, and sign-off reports
4017``), release 2.0's shift-mode list left out (``FAIL 2.0: no
.../rev2_shift.tsv``), and a functional flop's ``D`` taken out of release
1.4's list with its total lowered to match (``FAIL endpoints newly covered
outside the spare cells: 1``). The lists are made at the slow corner only,
and each endpoint carries the start of its worst path only, so a new start
at an endpoint that release 1.4 already listed would not show.
