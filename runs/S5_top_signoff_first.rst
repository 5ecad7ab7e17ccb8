S5: first whole sign-off runs of the top
=========================================

The first run on the routed top (C4/C5) stopped at once in five checks, because the
netlist reader refused the final netlist::

    ERROR rtl  ... final.v:98697: ERROR: Cannot add cell `\clock_hop_000_1' because a signal
               with the same name was already created

The hand-built clock tree gave a repeater and the net it drives the same name. Nets of the
hand-built tree now end in ``_wire``, and the top was routed again (same figures).

The second run (on that layout, stopped after 40 minutes to save time for the next) found:

==============  =================================================================  ==========================================
check           report line                                                        fix
==============  =================================================================  ==========================================
structure       5 unread inputs: apb_paddr[0], apb_paddr[1], apb_pprot[0..2]       listed under ``[[allow]]``: words only,
                                                                                   protection not decoded, as specified
equiv, rtl      13 of 7891 macro inputs differ: g_lane[j].u_lane/scan_in           chain j enters tile j first, so the tile's
                                                                                   scan input stays on scan_in[j] (C6)
gatesim         final netlist: scan_out is 10000000000000, expected 0              the testbench no longer holds the scan
                                                                                   outputs, which only the RTL ties low
crossings       122 crossings with no ``[[crossing]]`` entry                       reset, synchronizer and qualified entries
                                                                                   for the west block
mutants         24 of 30 (open row)                                                testbench of F3; row removed
==============  =================================================================  ==========================================

It passed rebuilt, size, design, bench, coverage, placement, grid and lvs. A first try of
the crossing entries (``--only crossings``) failed once more on the request synchronizer,
whose stage is cleared by the main domain's reset; that reset is now named under
``gated_by``, and the next try is the whole run S6.
