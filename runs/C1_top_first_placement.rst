C1: first placement of the top, and the lane count
====================================================

The top was synthesized with the tile as a black box, floorplanned with 16 tiles of the
placed tile's abstract (65.664 x 130.410 um) at a pitch of 75.600 um (9.936 um channels),
and placed. Every failing endpoint was a scan port::

    scan_in[14] -> first strip flop of lane 14     -642.6 ps
    tile 15 -> scan_out[15]                        about -400 ps
    WNS -642.6 ps, TNS -6,820 ps over 21 endpoints

The chain ports lie on the west edge, up to 1.2 mm from the far lanes, and the constraints
gave them the 600 ps budget of a main-clock input in func, where the chains never shift.
The worst functional path had +218.9 ps (ffe_data to the histogram sample register).

Fixes: in func the scan ports are false paths, with the reason in the constraints
(scan_en is 0 by case analysis, so scan_in reaches only deselected scan inputs, and the
functional equivalence check holds scan_en at 0); they stay timed in shift at 10 ns.

The same run fixed the lane count. The tile placed 33,575 cells (L2) and the top's own
logic about 2,100 cells a lane plus the west block. With 13 lanes the design places
13 x 33,575 + 30,403 = 466,878 cells, and with 12 about 431,000, so 13 comes nearest the
planned 450,000 (run C3).

=====  =======  ===========  ========  ========  ===================
run    lanes    die (um)     WNS (ps)  TNS (ps)  top's placed cells
=====  =======  ===========  ========  ========  ===================
C1     16       1251.8 x     -642.6    -6,820    36,192
                186.6
C3     13       1030.6 x     0         0         30,403
                187.4
=====  =======  ===========  ========  ========  ===================
