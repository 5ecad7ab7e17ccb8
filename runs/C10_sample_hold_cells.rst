C10: hold delay cells at the tiles' sample pins
=================================================

On C9 the top held 6,920 delay cells between its ``ffe_data`` and ``ffe_valid`` ports and
the tiles' sample pins, 17% of its 40,147 cells; on C10 it holds 5,883 of 38,820. They
are counted by tracing each tile's sample pins back through buffers and delay cells to
the port.

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Run    0      1      2      3      4      5      6      7      8      9      10     11     12
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
C9     607    614    717    742    691    560    159    611    516    146    514    610    433
C10    682    674    608    832    468    596    6      523    515    15     483    479    2
C10b   502    488    329    487    309    505    0      302    328    0      270    308    0
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

Cause
-----

The specification times the sample inputs from the mean clock arrival at the registers,
with a minimum delay of 0, and holds 8 ps of hold uncertainty; the top's hold repair
aims 20 ps past zero. The reference is taken at its early arrival and the capturing
flops at their late arrival, and there is no common clock path between a port's
reference and a flop to credit. The flops that capture the samples sit behind each
tile's own tree, which adds 104 ps (early) to 120 ps (late) at FF on C10, so the
derate and the spread of the tile's tree both count against the port. The worst flat
path at FF on C9 shows the sum (lane 10, ``stage1_rest[395]``): the reference register
arrives at 407.4 ps early, the capturing flop at 470.2 ps late, and with the uncertainty
and the flop's hold time the data must arrive after 483.6 ps. The port's path brings
1.3 ps of wire, 17.0 ps of the top's buffer, 20.9 ps of the tile's port buffer and
45.1 ps of the tile's own delay cell, and meets it by 8.3 ps.

The count varies by lane because the reference is one value for the whole top while
the tiles' clock pins are not: at FF the tiles of lanes 6, 9 and 12 are clocked 8 to
16 ps before the others (C10 final lane report), and need almost no cells.

Fixes judged
------------

The strips' registers already run at their tiles' insertion delay (strip mean minus tile
mean within 0 to +13 ps at FF on C10), so moving them there gains nothing. Trial C10b put
every strip 15 ps behind its tile at FF, which moves the top's reference later. It cut
the cells to 3,828, but flat timing then read 92.6 ps of skew at SS and +2.4 ps of hold
at FF. Flat timing takes the reference over the tiles' registers too, so for it the
strips' lag only moved the reference of the top's own repair, not the need for delay.
The trial was dropped.

Lowering the repair margin would keep the budgets but leave hold at the sample pins
negative. The 20 ps aimed at in placement and global routing ends as +9.4 ps in the top's
own final timing on C10 (lane 4, ``ffe_data[297]``), and flat timing reads the same pins
about 5 ps harder (+4.5 ps). The cells stay, with the budget, the uncertainty and the
margin as they are.
