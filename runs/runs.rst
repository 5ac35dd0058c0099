=========
Run table
=========

Each row is a run that reached the stage named, on the commit given. Slacks
are at the slow corner (1.08 V, 125 C) with 5% derates and 250 ps of setup
uncertainty, in ns. Placement runs use ideal clocks and estimated wires, so
their hold figures are before any hold repair. Area is the standard-cell area
in um2, without the 420,397 um2 of the seven SRAMs.

===== ========= ================ ======== ======== ======== ========== ===== ========= ===============================
Run   Commit    Stage            WNS      TNS      Hold     Overflow   DRC   Area      Record
===== ========= ================ ======== ======== ======== ========== ===== ========= ===============================
r01   be3f34c   synthesis        n/a      n/a      n/a      n/a        n/a   543,253   r01_first_synthesis.rst
r02   408bd2a   placement        +0.699   0.000    -0.572   0 (route   n/a   661,146   r02_first_placement.rst
                                                             not run)
===== ========= ================ ======== ======== ======== ========== ===== ========= ===============================
