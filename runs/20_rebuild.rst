##############################################################################
Runs signoff-6, rebuild-2 and signoff-7: three builds, byte for byte
##############################################################################

The flow was built three times from empty build folders at 8 threads a
stage, on one machine and side by side: signoff-6 (``make signoff`` in a clean
clone at 58ad96e), rebuild-2 (``make gds eco-gds`` in a second clean clone at
58ad96e) and signoff-7 (``make signoff`` in a clean clone at eaa9f51, whose
flow, constraints and RTL are those of 58ad96e; it adds the bench's recovery
check, documents and a compare script). The clones lie in folders of equal
path length, and each build folder is reached through the clone's build/
link, so the stage stamps hash the same relative paths.

1. Stage files
==============

``scripts/compare_builds.py`` prints the SHA-256 of every stage database,
netlist, DEF and GDS of two builds and fails on any file that is missing or
differs. Its results are listed below.

The hashes of signoff-6 are given, with the comparison of the other two
builds against it::

    python3 scripts/compare_builds.py A/build B/build
    PASSED: 0 stage files missing or different

=========================== ================== ========== ==========
Stage file                  SHA-256, first 16  rebuild-2  signoff-7
=========================== ================== ========== ==========
tfe/1_synth.v               28b198e29946ac29   equal      equal
tfe/2_floorplan.odb         cf94d38fd71b6ca3   equal      equal
tfe/3_pdn.odb               cbac914da5f2f208   equal      equal
tfe/4_gpl.odb               34c9d8025a462ae8   equal      equal
tfe/5_place.odb             eba7ac6c1a4159b4   equal      equal
tfe/6_cts.odb               7fe13a03211eb616   equal      equal
tfe/7_grt_route.odb         e759df38829f992b   equal      equal
tfe/7_grt.odb               dbd141f5febfcea7   equal      equal
tfe/8_route.odb             fb846e2b93c616c3   equal      equal
tfe/9_repair.odb            5d13e9ae86f09f43   equal      equal
tfe/final.odb               2c03a51dbf8fd482   equal      equal
tfe/final.def               bd97bfd301b00640   equal      equal
tfe/final.v                 02a9c7f9ccc6cc48   equal      equal
tfe/final.gds               91ad4f75c51b53a1   equal      equal
tfe_eco/eco_grt.odb         cb8d9bbe5aab96b7   equal      equal
tfe_eco/eco_route.odb       bea8107512e4e23d   equal      not built
tfe_eco/eco_repair.odb      dbe77b43f6dc2576   equal      not built
tfe_eco/final.odb           ea64e1dc86c55e6e   equal      not built
tfe_eco/final.def           2dc4dd8a1ec0f8dd   equal      not built
tfe_eco/final.v             320abcf05284c60e   equal      not built
tfe_eco/final.gds           1825c0d1c277b2f5   equal      not built
=========================== ================== ========== ==========

signoff-7 was stopped at 21:32, after its frozen GDS and while its ECO
routed, because memory ran short with the sign-off runs of signoff-6 beside
it. Its frozen level is therefore a third build, and its ECO was not built.

The script was seen to fail once on a bad input, a copy of signoff-6's build
with one byte of its final DEF changed::

    DIFFER   tfe/final.def                bd97bfd301b00640  8b71246797bcab10
    FAILED: 1 stage files missing or different

The GDS compares equal because it is now written without time stamps.

2. The clock tree in signoff-4 and signoff-5
============================================

signoff-4 and signoff-5, both at commits whose frozen inputs are equal, parted
at the clock tree on one flip-flop's orientation after ``optimize_mirroring``
(run record 18). The clock tree stage was run four times on this machine
from the same 5_place.odb, which is equal byte for byte to that of signoff-5:
in signoff-6, in rebuild-2, once from another folder with an absolute build
path (cts-p1), and once with a database written after each step of the
stage's legalisation and repair (cts-p2). All four 6_cts.odb files are equal
(MD5 9058f18c...), and equal to that of signoff-5. The intermediate databases
of cts-p2 after legalisation, setup repair, hold repair, the second
legalisation and ``optimize_mirroring`` were written, and the last equals the
stage's output.

The same probe with intermediate writes, run twice side by side on the
machine of an earlier session, gave the 6_cts.odb of signoff-4 (MD5
b32e736b...) both times. The stage therefore repeats on one machine,
whatever the folder, the run or the intermediate writes, and the two results
belong to different machines. Whether signoff-4 and signoff-5 themselves ran
on one machine was not recorded. The cause was not isolated further. A
numerical difference between hosts, such as a maths library that picks its
code by processor features, would explain it, but this was not shown. The
flow pins the thread count of every stage (8), and the databases record
nothing of the folder or the time.

3. Margins over the spread
==========================

SPREAD
