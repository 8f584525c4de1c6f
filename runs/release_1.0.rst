Release 1.0
===========

Release 1.0 is commit 749b3ee, tagged release-1.0. Its design, flow and
constraints are those of run 10c: the block's flow of commit b604553 restarted
from run 10b's clock tree database, the pair's flow of commit 9eaec58 on that
block's views. Later commits add only records and documents.

Sign-off
--------

The full sign-off of each level, and then the release bars on the same
databases (``signoff run --release``, each into a folder of its own), gave::

    SIGNOFF PASS talca_wfs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS talca_wfs_pair: 28 passed; not applicable: frozen, antenna, rebuilt, goals, faults, record
    SIGNOFF PASS talca_wfs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS talca_wfs_pair: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults

The first two runs wrote runs/signoff.csv (``--record``), and the release runs
compared their figures with it (record passes). The pair's levels check found
the block's passing run. signoff/pending is empty.

.. list-table:: Main figures of the release runs
   :header-rows: 1

   * - Figure
     - talca_wfs
     - talca_wfs_pair
   * - Setup slack, worst mode and corner
     - +13.5 ps (SS)
     - +89.2 ps (SS, coef_e_ready)
   * - Hold slack, worst mode and corner
     - +2.6 ps (FF)
     - +23.0 ps (FF, scan_in_w[8])
   * - Static IR drop
     - 0.445% VDD, 0.361% VSS
     - 0.109% VDD, 0.123% VSS (sign-off); 1.39%, 1.26% (project check)
   * - Power at TT, workload
     - 66.7 mW
     - 131.7 mW
   * - Cells synthesized
     - 38,113
     - 556 of the pair's own
   * - Die area
     - 22,176 um2
     - 52,765 um2

Project checks
--------------

``make checks`` on run 10c passed every check and every bad-input test apart
from the Liberty check, which fails at each corner on early clock-to-output
only (135 figures over 10 ps at SS, up to 31.3 ps; 95 at TT, up to 24.9 ps;
52 at FF, up to 22.5 ps). The block's early paths take the low end of each
cell's pin capacitance range, which the one table an arc that
write_timing_model writes cannot carry. Setup, hold and late clock-to-output
are within 10 ps. The miss stays listed.

Open items
----------

- Liberty views: early clock-to-output as above.
- The ECO stage adds no cells (runs/eco_r10_incremental.rst).
- 1,488 hold buffers, against an aim of well under 1,000.
- Hold at FF ends at +2.6 ps in the block, which leaves no margin.

CI passed on commit 749b3ee from a clean clone in 1,777 s, while detailed
routes shared the machine.
