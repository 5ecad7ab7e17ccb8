C12: the 16-lane derivative's clock distribution
================================================

The derivative ``dfe_cluster16`` places 16 tiles in one row at the 13-lane top's pitch. Its first
layout (C12a, ``make final-cluster TOP=dfe_cluster16`` at commit b312907 with the working tree's
derivative files) kept every clock setting of the 13-lane top. The clock-tree script built a trunk
of 665.9 um from the west pin to the tree's root at 653.3 um (549.6 um and 539.3 um at 13
lanes), and a binary tree of four levels whose longest hops are 304.1, 152.1, 76.0 and 85.3 um
(266.1 um on the first level at 13 lanes).

Insertion
---------

The script spaces repeaters at most 100 um apart. The longer trunk and first-level hops crossed
that spacing into one more repeater each, so every lane's path held two more BUFx16f and BUFx12f
stages than at 13 lanes, and every tile's clock pin arrived about 80 ps later at SS and 55 ps
later at FF. The far lanes were not worse than the near ones, because the tree gives every lane
the far lane's path length.

The spacing became a setting, ``CLOCK_HOP``, which stays 100 um for the 13-lane top. The
derivative sets 112 um, so its trunk keeps six segments (111 um each) and its first level three
(101 um each), as at 13 lanes. This is C12, built by ``make final-cluster TOP=dfe_cluster16`` at
commit e5fe630. The two stages removed took 17 ps at SS and 10 ps at FF off every tile's clock
pin. The rest of the increase is the wire of the longer path, which no spacing removes.

Insertion delay at the tiles' clock pins, early : late, rising, derated, in ps (each level's final
lane report; 1.0 is the 13-lane top's layout C10):

====  ===========  ===========  ===========  ===========  ===========  ===========
Lane  SS 1.0       SS C12a      SS C12       FF 1.0       FF C12a      FF C12
====  ===========  ===========  ===========  ===========  ===========  ===========
0     478 : 547    545 : 623    528 : 604    309 : 352    355 : 405    347 : 395
1     479 : 547    546 : 624    528 : 604    309 : 352    355 : 405    347 : 396
2     473 : 541    552 : 631    535 : 612    305 : 348    359 : 410    351 : 401
3     479 : 548    545 : 623    528 : 604    309 : 352    355 : 405    347 : 396
4     473 : 542    552 : 632    535 : 612    306 : 350    359 : 410    351 : 400
5     481 : 550    552 : 630    534 : 610    311 : 354    359 : 410    351 : 400
6     460 : 527    541 : 619    526 : 602    297 : 340    352 : 402    345 : 394
7     473 : 541    546 : 624    531 : 607    306 : 349    355 : 405    348 : 397
8     473 : 541    554 : 633    532 : 608    306 : 349    360 : 410    349 : 398
9     460 : 527    548 : 627    526 : 602    298 : 341    357 : 407    345 : 394
10    471 : 539    546 : 625    526 : 602    305 : 348    355 : 405    345 : 394
11    471 : 539    552 : 631    532 : 608    305 : 348    359 : 409    349 : 398
12    457 : 523    551 : 630    529 : 606    295 : 338    358 : 408    347 : 396
13    \-           542 : 620    521 : 596    \-           352 : 402    341 : 390
14    \-           551 : 631    530 : 606    \-           358 : 408    347 : 396
15    \-           551 : 630    529 : 605    \-           358 : 408    346 : 395
====  ===========  ===========  ===========  ===========  ===========  ===========

Over all 16 lanes of C12 the tiles' clock pins lie within 14 ps of each other at SS (521 to 535
early) and within 10 ps at FF.

Hold cells at the sample pins
-----------------------------

``make sample-cells`` traces each tile's sample pins back to the ports and counts the delay cells
on the way (``ffe_valid`` passes the strip's lane enable, so it is left out):

====  ======  ======  ======
Lane  1.0     C12a    C12
====  ======  ======  ======
0     682     1,045   1,041
1     674     1,046   1,020
2     608     1,084   1,079
3     832     1,046   1,009
4     468     1,088   1,075
5     596     1,097   1,061
6     6       1,021   964
7     523     1,087   1,066
8     515     1,045   1,072
9     15      1,018   977
10    483     992     962
11    479     1,056   1,056
12    2       1,054   1,048
13    \-      982     874
14    \-      1,058   1,056
15    \-      1,061   1,073
All   5,883   16,780  16,433
====  ======  ======  ======

Every lane needs about two delay cells for each sample bit, against about one at 13 lanes, and
the far lanes no more than the near ones. The sample inputs are timed from the mean clock arrival
at the top's registers, taken early, against the tile's clock pin, taken late, with no common
path between them to credit. Two things moved that check by about 12 ps at FF against 13 lanes.
The derate now applies to 50 ps more insertion on both sides (about 5 ps). The register that
stands for the mean arrival is a histogram register behind its engine's clock gate, 48 ps after
the tiles' pins at FF against 61 ps at 13 lanes, where it was a strip register of lane 3. One
delay cell gives 16 to 23 ps, so most bits now need a second. At 13 lanes the tiles of lanes 6, 9
and 12 were clocked 10 to 16 ps before the others and needed almost none, while at 16 lanes the
tiles' pins are even, and none escapes.

The only lever in the clock distribution is to move the strips later than their tiles, which
trial C10b showed at 13 lanes (3,828 cells, but 92.6 ps of skew). At 16 lanes flat timing already
reads 94.5 ps of skew with the memories at SS, most of it inside the histogram engines' gated
branches (725.0 ps at lane 9's SRAM to 819.5 ps at a lane 2 engine register), so there is no room
for a lag. The cells stay. Bounding the engines' own spread would open that room, and stays open.

Flat timing of C12
------------------

``make flat-timing TOP=dfe_cluster16`` on C12 (the own scripts' run of this layout)::

    PASS  setup func SS              WNS 53.9 ps, TNS 0.0 ps
    PASS  hold func FF               WNS 13.6 ps, TNS 0.0 ps
    PASS  skew clk with memories     94.5 ps over 69257 pins (limit 100 ps), 725.0 at
          g_lane[9].u_strip.u_hist.u_ram.u_ram/clk to 819.5 at g_lane[2].u_strip.u_hist.rmw_index[1]$_DFFE_PP_/CLK
    PASS  skew clk registers         83.5 ps over 69241 pins (limit 100 ps)
    info  skew clk by branch         tile trees              65136 pins, 736.0 to 764.4 ps (spread 28.4), mean 749.5
    info  skew clk by branch         strip registers          3536 pins, 751.0 to 793.5 ps (spread 42.5), mean 767.8
    info  skew clk by branch         strip histogram gates     480 pins, 725.0 to 819.5 ps (spread 94.5), mean 775.8
    info  skew clk by branch         west block                101 pins, 754.4 to 769.2 ps (spread 14.8), mean 763.6

The first layout was not timed flat. After the change the 13-lane top was rebuilt from synthesis,
and its DEF and GDS still match release 1.0's reference digests (``make layout-digests-check``).

The far lane
------------

Lane 15's tile sits 1.2 mm from the west block. ``make flat-timing TOP=dfe_cluster16`` reports
the worst slack through its control pins in each session (C12, every path timed flat through
both levels)::

    func SS   register bus in   g_lane[15].u_lane/cfg_*, 46 pins, setup 510.8 ps, hold 163.8 ps
    func SS   register bus out  g_lane[15].u_lane/sts_*, 72 pins, setup 746.8 ps, hold 50.0 ps
    func SS   clock enable      g_lane[15].u_lane/clk_en, 1 pins, setup 659.9 ps, hold 395.1 ps
    func SS   reset             g_lane[15].u_lane/rst_n, 1 pins, setup 499.9 ps, hold 244.5 ps
    func FF   register bus in   hold 76.3 ps; register bus out hold 21.6 ps; clock enable hold
              201.1 ps; reset hold 123.2 ps
    shift SS  scan in           g_lane[15].u_lane/scan_in, 1 pins, setup 7944.1 ps, hold 979.4 ps
    shift SS  scan out          g_lane[15].u_lane/scan_out, 1 pins, setup 9538.0 ps, hold 273.9 ps
    shift FF  scan in           hold 487.4 ps; scan out hold 146.4 ps

In func the chain's input is a false path, so it has no timed path there. Every path through
these pins keeps at least 499 ps of setup at SS and 21 ps of hold at FF.
