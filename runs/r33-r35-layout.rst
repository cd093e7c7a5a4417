r33 and r35: layout of the repaired RTL
=======================================

The RTL of 0939631 repairs the collectors (an ack counts only after the first multicast handshake of
the collector's current owner; the decision comes once the count reaches the number targeted) and
the request ports (they accept without the reset synchronizer's asynchronous output). No file of the
constraints changed since r31.

Run r33: clean clone of 839e35d
-------------------------------

``make final views THREADS=12`` in a fresh clone of 839e35d with an empty ``build/``, beside the
locked limits, 12:44 to 14:54 UTC (2 h 10 min; a CI run at low priority shared its first 16 minutes).
The flow is that of r31.

==========================================  ==============================  =====================
stage figure                                r33 (839e35d)                   r31 (6661582)
==========================================  ==============================  =====================
cells synthesized                           86,001                          85,171
hold buffers: tree / shift / global route   2,104 / 425 / 50                1,827 / 182 / 80
setup at global route, after the reroute    +1.76 ps                        -24.70 ps
overflow at global route                    0                               0
setup after detailed routing                -41.39 ps (TNS -905.61 ps)      -43.5 ps
setup and hold after the flow's ECO         -1.18 ps, -0.35 ps              +7.11 ps, met
==========================================  ==============================  =====================

A probe on this build, ``signoff run signoff/saffron_dir.toml --only parasitics,slack -j 3`` (not a
sign-off run), failed three items:

    FAIL  parasitics   0 of 3 items passed
            fail SS: 16 of 94016 loaded nets have no or partial parasitics (unrouted or open?)
    FAIL  slack        43 of 45 items passed
            fail setup/func/SS: -0.001175 ns (at least 0), u_bank_6.lookup_addr[9]$_DFF_P_/QN to u_bank_6.merge_valid$_SDFF_PN0_/D
            fail hold/shift/FF: -0.002935 ns (at least 0), scan_in[7] to u_issue.credit_pending[3][1]$_SDFF_PN0_/SI

Causes, read in the stage logs and in sessions on the build:

- The threshold-swap repair (``flow/eco.tcl``) reached +6.15 ps in its own session with 33 flavour
  swaps, 5 cells sized up and pins swapped on 4 cells. Its last pass is not bound by
  ``-sequence vt_swap``, and the kit's Liberty has no footprints, so ``-match_cell_footprint`` did not
  hold the size: among others three AO32x1 became AO32x2 (432 to 486 nm wide). The swap list names
  masters only. Made on the routed database, the sized cells overlapped their neighbours and left 16
  nets whose wires no longer reach their pins; the pin swaps were lost, and the functional setup read
  -1.22 ps in the next session.
- The scan input's path is the port, a BUFx2 of the slowest flavour and the flop's scan input, so no
  threshold swap can lengthen it. In shift mode its input delay follows the earliest register clock
  pin, 52 ps ahead of this flop's. The flow's shift-mode timing read the path at no less than
  +8.4 ps where sign-off read -2.9 ps. The two readings were not reconciled. One difference was
  found: the constraints set the functional input delays from clock arrivals measured as they are
  read, so a session that reads them before the extracted wires gets other delays (218.45 ps before
  the wires, 227.67 ps after, on ``scan_in[7]``).

Flow change (1b0a1e3)
---------------------

- ``flow/eco.tcl``: the setup repair skips pin swaps, and any change that is not another flavour of
  the same cell is taken back before the swap list is written. ``swap_cell`` in
  ``flow/eco_modes.tcl`` refuses such a change. Fed r33's swap list on r33's database, it stopped at
  the first: ``ECO: _110640_ would go from AO32x1_ASAP7_75t_SL to AO32x2_ASAP7_75t_SL, which is not a
  threshold swap of the same cell``.
- ``flow/eco_electrical.tcl``: on the extracted wires, cells are sized for setup at a 10 ps margin
  (no buffering, buffer removal, cloning or pin swaps) and hold buffers are added at the flow's 10 ps
  margin. Any change there already sends every net back to the router in the next stage.

Run r35: the ECO stages of 1b0a1e3 on r33's routed database
-----------------------------------------------------------

In r33's clone, pulled to 1b0a1e3, ``make final views THREADS=12`` redid the stages whose inputs
changed, from the electrical ECO on (15:10 to 16:41 UTC). The stages before it are those of r33;
their inputs are the same at 1b0a1e3, so a clean checkout builds them again.

==========================================  ================================================
stage figure                                r35
==========================================  ================================================
electrical ECO, on the extracted wires      setup -41.39 to +7.61 ps: 81 cells resized (22 larger,
                                            59 faster flavour); 40 hold buffers; 115 cells changed
routing again                               wires of 93,763 nets taken out and routed along their
                                            guides: 0 violations, 944,381 um, 3,943 s
after that route                            setup -3.01 ps, hold +4.06 ps
threshold swaps                             3 flavour swaps, none taken back: setup +3.80 ps; no
                                            shift-mode swap
flow's final figures                        func setup +3.80 ps (SS), hold +4.06 ps (FF); shift
                                            hold +12.01 ps (SS), +8.46 ps (FF)
==========================================  ================================================

The views stage wrote a LEF and pin files equal to the committed ones and new timing models, which
were committed (14d24c4). Then, in the same clone at 14d24c4, ``make signoff THREADS=12`` found every
stage up to date and ran the sign-off and the own checks:

    SIGNOFF PASS saffron_dir: 29 passed; not applicable: frozen, antenna, levels, faults, record

``lock`` passed (2 of 2) and ``rebuilt`` passed (6 of 6). ``record`` is not applicable in a
``--record`` run, which wrote its 26 figures to ``runs/signoff.csv``. The tool's lines are in
``r35-signoff.txt``. The sign-off took 57 minutes (3,433 s to its routing check), against 22 in r31.

==========================================  =========================  =========================
figure                                      r35                        r31 (RTL before repair)
==========================================  =========================  =========================
setup, worst over modes and corners         +3.805 ps (func, SS)       +7.106 ps
hold, functional, SS / TT / FF              +27.1 / +16.5 / +8.46 ps   +24.4 / +16.2 / +8.04 ps
hold, shift, SS / TT / FF                   +3.92 / +11.7 / +2.87 ps   +15.3 / +12.8 / +4.66 ps
clock slew, worst pin                       59.2 ps (limit 60)         40.3 ps
skew at the port registers, clk             57.3 ps (limit 62.5)       16.9 ps
sign-off's clock skew figure                95.0 ps                    not recorded here
power on the workload                       97.96 mW                   98.25 mW
static IR drop, VDD / VSS                   1.42% / 0.87%              1.42% / 0.87%
wire length                                 941,022 um                 937,746 um
cells after routing                         92,396 (85,979 synth.)     91,667 (85,171)
SLVT cells                                  9,009 (9.75%)              9,264 (10.11%)
hold buffers: tree / shift / GR / ECO       2,104 / 425 / 50 / 40      1,827 / 182 / 80 / 0
mutants, all / control                      100% / 90%                 pass, same survivors
coverage, lines / branches                  99.40% / 96.69%            99.39% / 96.64%
==========================================  =========================  =========================

The bench figures are those of the RTL before the repair: latency 8 cycles at every bank, peak 4.000,
sustained 3.104 on the interface note's workload with 11.07% of updates dropped, 0.206 invalidating
requests a cycle. The surviving mutants are 104 and 112, as before.

The clock slew and the port-register skew are within their limits by 0.8 and 5.2 ps. The second
route laid every wire again, the clock's too, along guides from the electrical ECO's session. Its
global route uses a layer adjustment of 0.25, against the settings of the flow's global-route
stage. The guides were not compared, so it is not known whether they caused the change.

Own checks
----------

``OWN CHECKS FAIL: clock-tree-func clock-tree-shift``. The other seven scripts pass: SLVT 9,009 of
92,396 cells (9.75%, limit 28%); no shape on any of the 1,679 reserved M7 tracks; the LEF keeps them
open; every chain shifts its pattern after exactly its length; the four-state reset simulation on the
netlist and on RTL; the reset synchronizers' asynchronous outputs reach only handshake outputs.

The clock check fails:

    CLOCK TREE FAIL: mode func: clk skew 100.22 ps at SS over 60 ps; clk insertion 474.63 ps at SS over 450 ps; clk skew 77.87 ps at FF over 60 ps
    CLOCK TREE FAIL: mode shift: scan_clk insertion 632.92 ps at SS over 600 ps

``clk`` reaches its registers at 374.42 to 474.63 ps at SS (r31: 374.78 to 419.47 ps), the memories at
339.12 to 386.85 ps, ``cfg_clk`` at 461.00 to 465.88 ps (r31: 406.94 to 414.25 ps). The earliest
arrivals stayed and the latest moved about 55 ps later, so some clock wires became slower in the
second route. ``make floorplan-figures`` on this build: ``clk`` at the 1,424 port registers 374.4 to
425.4 ps, mean 398.1 ps; ``cfg_clk`` at its 32, 461.1 to 465.9 ps. ``make read-back-views`` read
every view back (netlist 255,616 instances, GDS 232 cells).

Not run or open
---------------

- The own clock check fails (above); the limits are the project's own, and a row in
  ``signoff/pending`` names them.
- The release bars (``signoff run --release``) were not run on this build.
- No clean run of the present commit: r35 is r33's clean build with the ECO stages redone.
- The collector carry rate (0.206 against 0.4) and the sustained lookups above a 5% share of
  invalidating requests stay open in ``signoff/pending``.

Later finding (record ``r36-layout.rst``)
-----------------------------------------

The own clock check on r33's first detailed route, before any ECO, reads ``clk`` at 376.56 to
474.51 ps at SS (skew 97.95 ps). The skew came from the clock tree, where three memory clock pins had
been moved straight onto one level-4 net, and not from the ECO's second route, which added about
2 ps. The inference above that the second route made some clock wires slower compared r35 with r31,
not with r33's first route, and does not hold.
