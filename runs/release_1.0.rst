Release 1.0
===========

Release 1.0 is commit 749b3ee. Its design, flow and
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

Last make signoff from a clean checkout
---------------------------------------

``make signoff`` ran from a clean clone of commit 9eaec58 started at 15:46,
with an empty build folder, on a machine shared with the release runs, CI
and the ECO trials. Before its pair stage the clone was fast-forwarded to
749b3ee, whose changes since 9eaec58 are records and documents only (the
pair's recorded figures among them), so that no stage's inputs changed. The
block reached GDS after 2 h 10 min.

The clean build does not repeat run 10c exactly. Up to detailed placement
every database is the same, byte for byte. The clock tree stage's last
detailed placement mirrored one instance fewer (12,446 against 12,447), and
from there global route found 218 setup and 244 hold endpoints to repair
where run 10c found 205 and 255, and inserted 773 hold buffers against 463.
The flow's own final report then read -5.2 ps of hold at FF (run 10c: +2.6),
on a scan input path that sign-off times in the shift mode at its own budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10c
     - Clean make signoff
   * - talca_wfs verdict
     - PASS
     - PASS
   * - talca_wfs_pair verdict
     - PASS
     - PASS
   * - Pair setup and hold slack
     - +89.2 and +23.0 ps
     - +71.5 and +23.5 ps
   * - Setup slack
     - +13.5 ps
     - +3.9 ps
   * - Hold slack
     - +2.6 ps
     - +4.1 ps
   * - Hold buffers, tree and global route
     - 1,025 and 463
     - 1,025 and 775
   * - Cell area
     - 5,442.6 um2
     - 5,465.5 um2
   * - Power at TT
     - 66.7 mW
     - 66.8 mW

Both levels pass in both builds::

    SIGNOFF PASS talca_wfs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS talca_wfs_pair: 28 passed; not applicable: lock, frozen, antenna, rebuilt, goals, faults

The lock check is not applicable in the clone, which has no copy of the
locked limits beside it. Both recorded runs compared their figures with
runs/signoff.csv and passed. Both builds pass, but the setup and hold margins move by up to 10 ps between
two builds of the same commit, which is more than either margin. The cause
of the one differing mirror was not found.

The Makefile's pair target also ran the block's sign-off a second time,
because it named the block's sign-off as a prerequisite, which cost about
25 minutes. The pair's sign-off now runs the block's only when its report
is missing.

The project's checks in the same clean build passed the scan shift
simulation, outline, pin matching, SLVT share, both four-state reset checks,
flat timing in both modes (the committed port latency table of run 10c still
within 5 ps of the clean build's registers) and the pair's IR drop (1.39% and
1.26%). Two failed::

    clock_insertion: FAIL clk_core latency 350.7 ps at u_slope_unit/frame_abandoned$_SDFFE_PP0P_/CLK is above 350 ps
    clock_insertion: FAIL clk_core skew 81.4 ps is above 80 ps
    liberty_check: FAIL slow: 136 port figures differ by more than 10 ps

The Liberty check fails as in run 10c, on early clock-to-output only. The
clock check passed in run 10c (275.3 to 340.9 ps, 65.6 ps of skew) and misses
in the clean build by 0.7 ps of insertion and 1.4 ps of skew, with the
earliest sink now the mode table's memory clock pin (269.3 ps). The tree is
the same up to its last detailed placement, so the difference comes from the
routing stages and from the ECO stage, which made three leaf buffers SLVT in
run 10c and one in the clean build. The insertion and skew targets are
therefore met by one build and not by the other, and are listed as open.
