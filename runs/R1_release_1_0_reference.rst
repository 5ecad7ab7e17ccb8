R1: reference digests of release 1.0's layouts
==============================================

Commit 6d8cc12, release 1.0, was cloned afresh with an empty build folder and its layouts were
rebuilt with ``make final-lane`` and then ``make final-cluster``, the two layout steps of
``make signoff`` (04:37 to 04:47 on 2026-12-21). The SHA-256 of the DEF and GDS of both levels
are kept in ``runs/release_1_0_layouts.sha256`` as release 1.0's reference:

============================================  ================================================================
File                                          SHA-256
============================================  ================================================================
``build/dfe_lane/layout/6_final.def``         ``472f404642403a7f55d6e47fc7541a581adbf2e2b0714c21b4b9d955eeb174d7``
``build/dfe_lane/layout/6_final.gds``         ``3b8ca473e69bd9f4168dd4c5f950db5f6b6b437f512fc7fff8f4e6bce142af55``
``build/dfe_cluster/final/dfe_cluster.def``    ``c8b38e8989981a0c6e1382c09f7fd379818309048811268d49a119af85e80e7b``
``build/dfe_cluster/final/dfe_cluster.gds``    ``ef6d98e2c59223c9d4a98922ca522b8437998ac2ee78d7a7b805e0f5700a1bac``
============================================  ================================================================

The same four digests were read from the build folder of run S24, the release run of 1.0, and
from the main checkout's build of layouts C10 and C11. All three builds agree.

The first attempt ran both layout steps as goals of one ``make`` command. The top's rules choose
the tile's views from the tile stages that exist when the makefile is read, so that build took
the tile's views from its floorplan, and its top differed from the release from global
placement on. ``make signoff`` runs the two steps as separate commands, as this record does.
The tile's layout of that attempt already matched the reference.

The lock check was not run. A clone of 6d8cc12 lacks the limits file of the 16-lane derivative,
and the layouts do not read it.
