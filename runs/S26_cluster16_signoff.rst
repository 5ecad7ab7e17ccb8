S26: the 16-lane derivative signed off (release 1.1)
====================================================

``make signoff16 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` ran once, uninterrupted, on a fresh
clone of commit 223de9d beside the locked limits, with an empty build folder, from 12:58 to
16:19:44 on 2026-12-21 (12,102 s). It built the tile and the 16-lane top from synthesis to
GDS, signed the tile off, signed the derivative off, and ran every own script on the
derivative; the make target exited 0. Nothing else ran on the machine until the derivative's
sign-off had ended, except the driver's memory sampling every 30 s.

The tile
--------

The tile's run repeated runs S24 and S25 figure for figure::

    figures: ... die_area_um2=8673.1 ... power_mw=18.282 period_ns=1.2047 setup_slack_ns=0.057624
             hold_slack_ns=0.013745 timed_endpoints=16730 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS dfe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The derivative
--------------

The derivative's run began at about 13:14 and ended at 16:13 (10,764 s, ``-j 10``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        13 of 13 items passed, 168 s
    PASS  coverage     3 of 3 items passed, 212 s
    PASS  gatesim      18 of 18 items passed, 253 s
    PASS  mutants      2 of 2 items passed, 873 s
    PASS  lvs          7 of 7 items passed, 1857 s
    PASS  grid         7 of 7 items passed, 2296 s
    PASS  slack        36 of 36 items passed, 2514 s
    PASS  drc          3 of 3 items passed, 2812 s
    PASS  exceptions   3 of 3 items passed, 9310 s
    PASS  clocks       16 of 16 items passed, 9310 s
    PASS  constrained  19 of 19 items passed, 9312 s
    PASS  sdc          21 of 21 items passed, 9326 s
    PASS  ir           2 of 2 items passed, 10313 s
    PASS  routing      6 of 6 items passed, 10764 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=18173 die_area_um2=2.3586e+05 cell_area_um2=6021.4 wire_length_um=8.2548e+05
             power_mw=378.59 period_ns=1.2047 setup_slack_ns=0.0966 hold_slack_ns=0.015327
             timed_endpoints=40666 exceptions=9 excepted_endpoints=394 max_delays_ns=11.205
    SIGNOFF PASS dfe_cluster16: 30 passed; not applicable: frozen, antenna, faults, record

The excerpt leaves out the other 14 passing checks (rebuilt, size, structure, design, equiv,
rtl, placement, parasitics, electrical, corners, crossings, macros, power, levels); the whole
list is in the run's log and ``report.json``.

==================================  ===========================================================
Figure                              ``dfe_cluster16``
==================================  ===========================================================
setup at SS                         +96.6 ps (``ffe_data[1199]`` to a lane 2 histogram register)
hold at FF                          +15.3 ps (lane 6's ``sts_events[31]`` into its slice)
static drop                         1.34% on VDD at lane 11, 1.41% on VSS at lane 10 (limit 2%)
power at full load                  378.59 mW, the tiles by their own runs, SRAMs at 2 mW each
die                                 1,258.704 x 187.380 um, 235,856 um2 (goal 238,200 um2)
cells of the top's own logic        18,173 synthesized, 55,585 placed
throughput, latency                 1,024 symbols per cycle, 64 per lane, 6 cycles
coverage                            99.75% of lines, 98.82% of branches
mutants                             27 of 30 caught (bar 85%), 17 of 20 in control (bar 70%)
==================================  ===========================================================

Every figure equals run S25's, whose layouts were those of C12; the timing audit behind clocks,
sdc, constrained and exceptions, which ran past S25's 60-minute time-out, finished here within
the doubled time-outs of commit ee284e9. The scheduler ran each audit alone: the func audit at SS
from about 13:59 to 14:52 and the shift audit from about 14:52 to 15:49, each one thread of
about 2.5 GB.

The mutant draw is F8's, with the same six survivors (4, 12, 18, 91, 100 and 106), each answered
as in F6. The sign-off's proof of survivors was started and the kernel stopped its Yosys
process when memory ran out (16.9 GB resident; the machine held 45.5 GB at the 13:21 sample),
so every survivor counted and both bars were still met. The design-rule deck ran on 479 of
2,394 windows and found nothing in the rules it judges; 359,437 markers in 16 rules that
stock blocks break too are left unjudged, as in S25.

Own scripts
-----------

``make own-checks TOP=dfe_cluster16`` ran inside the target, 16:13 to 16:19. Every script
passed, each with the lane count that it read::

    info  lanes                    16, one for each ffe_valid port                       (fpcheck)
    PASS  channels                 widest 9.936 um (at most 10, no overlap)
    PASS  memories                 16 of 16 in R0 or MY, pins toward their histogram engines
    xcheck: 16 lanes
    xcheck: 391 clk cycles after reset, 0 with X on fec_valid, 0 pclk cycles with X on apb_pready or apb_pslverr, 3808 valid beats out
    scan-sim: 17 chains, one through each of 16 lanes and one in the top      (0 bits wrong in each)
    PASS  tile copies                16 instances of dfe_lane for 16 lanes   (flat-timing)
    PASS  setup func SS              WNS 53.9 ps, TNS 0.0 ps
    PASS  hold func FF               WNS 13.6 ps, TNS 0.0 ps
    PASS  skew clk with memories     94.5 ps over 69257 pins (limit 100 ps)    (SS; 59.2 ps at FF)
    PASS  skew clk registers         83.5 ps over 69241 pins (limit 100 ps)    (SS; 48.5 ps at FF)
    PASS  slvt both levels   13561 of 623665 cells of 16 tiles and the top, 2.17% (limit 28%)
    PASS  idle ratio             0.0227 (2.27%), limit 0.1500

Skew by branch group in flat timing at SS (ps; spread within the group)::

    tile trees              65136 pins, 736.0 to 764.4 (28.4)
    strip registers          3536 pins, 751.0 to 793.5 (42.5)
    strip histogram gates     480 pins, 725.0 to 819.5 (94.5)
    other top sinks             4 pins, 753.0 to 779.1 (26.1)
    west block                101 pins, 754.4 to 769.2 (14.8)

The far lane's control paths in flat timing (lane 15, about 1.2 mm from the west edge; slack
in ps)::

    func SS   register bus in 510.8 setup, 163.8 hold; register bus out 746.8, 50.0;
              clock enable 659.9, 395.1; reset 499.9, 244.5; scan out 742.7, 273.9
    func FF   register bus in 76.3 hold; out 21.6; clock enable 201.1; reset 123.2; scan out 146.4
    shift SS  scan in 7944.1 setup, 979.4 hold; scan out 9538.0, 273.9
    shift FF  scan in 487.4 hold; scan out 146.4

In func mode the tile's ``scan_in`` has no timed path, since the scan enable is held low there.

Layouts
-------

SHA-256 of the derivative's layouts in this run (``build/dfe_cluster16/final``), kept in
``runs/release_1_1_layouts.sha256``, which ``make layout-digests16-check`` compares::

    10f3825b59f95fe6655e680c53f3e3d3e44cd7035807c08c9d7276fd4c801853  dfe_cluster.def
    84c5294b46a1d0cc97d79887dde15a28de158354c0f4f3a415187950d3d17d23  dfe_cluster.gds

The supply-sources file that the run generated from its routed layout equals the committed
``signoff/dfe_cluster16.sources.toml`` byte for byte.

Release 1.0 and the hand-off views
----------------------------------

In the same clone the driver then ran ``make final-cluster`` for the 13-lane top (16:19 to
16:22) and ``make layout-digests-check``: both levels' DEF and GDS matched release 1.0's
reference digests of run R1, so the scripts that both tops use, changed since 1.0, moved neither layout and
release 1.0's sign-off (S24) stands. It then ran ``make handoff handoff-readback
handoff-name-bad TOP=dfe_cluster16``; see below.

``make handoff handoff-readback handoff-name-bad TOP=dfe_cluster16`` (16:22:54 to 16:27:28,
274 s; the CI target of a separate worktree started beside it at 16:23) built the tile's and
the derivative's views under ``build/handoff/``: GDS, LEF, Liberty at SS, TT and FF with their
arrival files, netlists, SPEF, func and shift SDC and a manifest, every view naming the cell
``dfe_cluster16``. Read back around a one-instance wrapper, with the copies at the clock edge
and at the mean clock arrival that each Liberty view states::

    ss edge: setup wns -405.2 tns -680979.5, hold wns -647.7 tns -4873738.0
    ss arrival: setup wns 162.2 tns 0.0, hold wns 49.4 tns 0.0
    ff edge: setup wns -1.8 tns -4.0, hold wns -436.5 tns -3452088.3
    ff arrival: setup wns 427.2 tns 0.0, hold wns 16.6 tns 0.0

At the arrival the figures equal run H2's; at the edge the inputs' hold and the outputs'
setup miss by about the insertion delay, as run H1 explains for the 13-lane top. Each name
check failed on a view left under the wrong name, as it must::

    fails as it must: FAIL build/handoff/dfe_cluster16/dfe_cluster16.gds has top cells ['dfe_cluster16'], expected dfe_cluster alone
    fails as it must: FAIL build/dfe_cluster16/final/dfe_cluster.gds has top cells ['dfe_cluster'], expected dfe_cluster16 alone
    fails as it must: FAIL build/handoff/name_bad/views/dfe_cluster16.lef has no macro dfe_cluster16

What stays open
---------------

- The sample pins' 16,433 hold delay cells and the 94.5 ps skew are those of C12; the
  trials of C13 that cut them were not taken into this release.
- The sign-off's analysis of mutant survivors did not finish (kernel out of memory), so the
  bars were met with every survivor counted; survivor 18 rests on an argument.
