Miss bandwidth over 16 streams
==============================

Runs 20 runs bench ``test=bandwidth`` at 16, 24 and 32 miss entries with the bench's seeds 1 to 16, on the RTL and bench of 1ec6f49. Each run issues two streams of 800 loads, one load a line, from ports 0 to 3 in turn: one with the banks in turn, and one with bank and element drawn from the seed. The 160-cycle memory takes every line read at once and every ready is high. The rate is 600 lines over the cycles from the 100th to the 700th line read. The seed changes only the stream with the banks at random.

Commands
--------

The benches are the ones ``make ci-entries`` builds (Verilator, the copy of ``vc_slice`` whose ``MHU_ENTRIES`` default is the size), built into a scratch folder, with the 16-entry copy built by the same pattern rule:

.. code-block:: text

   make ci-entries CI_OUT=<scratch>
   make <scratch>/entries/16/obj/bench CI_OUT=<scratch>
   <scratch>/entries/<size>/obj/bench +verilator+seed+1 +test=bandwidth +period_ns=0.941 +seed=<seed>

The 48 runs took 6 s on 12 processes.

Results
-------

======= ============== ========================== ========== ====================
entries banks in turn  banks at random, 16 seeds  bound of   bench result
                                                  the bench
======= ============== ========================== ========== ====================
16      0.0927         0.0922 to 0.0925, 0.0924   0.088      16 of 16 pass
24      0.1382         0.1376 to 0.1383, 0.1379   0.133      16 of 16 pass
32      0.1820         0.1703 to 0.1753, 0.1732   0.171      15 of 16 pass
======= ============== ========================== ========== ====================

The random column gives the lowest, the highest and the mean. Seed 1 is the stream of sign-off's bench at 16 entries and of ``make ci-entries`` (0.0924, 0.1378 and 0.1748).

At 32 entries the streams with the banks at random, by seed:

==== ====== ============ ================
seed rate   cycles       fill_ready low
==== ====== ============ ================
1    0.1748 3,432        28.0%
2    0.1746 3,436        29.0%
3    0.1718 3,492        30.1%
4    0.1735 3,459        30.0%
5    0.1722 3,484        30.7%
6    0.1737 3,454        29.7%
7    0.1721 3,486        30.3%
8    0.1747 3,434        28.8%
9    0.1703 3,523        31.1%
10   0.1736 3,457        29.8%
11   0.1720 3,489        30.3%
12   0.1715 3,499        30.3%
13   0.1733 3,463        29.5%
14   0.1753 3,422        28.6%
15   0.1742 3,444        29.5%
16   0.1730 3,468        29.8%
==== ====== ============ ================

The run of seed 9 ends ``BENCH FAIL``:

.. code-block:: text

   ERROR at cycle 9513: miss bandwidth 0.1703 lines a cycle at 32 entries, below 0.171

Diagnosis
---------

At 32 entries the fill limit binds (specification, Memory round trip and miss bandwidth). Two lines in a row for one bank do not overlap in the line buffers, so the rate with the banks at random depends on how often the stream puts two lines in a row in one bank, and a minimum read from one stream is not a minimum over streams. At 16 and 24 entries the entry count binds and the spread over seeds is below 0.001.

Changes
-------

- The specification's minimum at 32 entries is 0.168, which every stream of this run meets, and the README's target row gives it. The 16- and 24-entry minima are unchanged.
- The specification gives the measured fill limit at 32 entries as 0.182 with the banks in turn and 0.170 to 0.175 with the banks at random.
- The README's measured figures at 24 and 32 entries had been 0.1382 and 0.1756 with the banks at random, which ``make ci-entries`` at dfb1a59 does not give (0.1378 and 0.1748, the same as in this run); they now give the lowest of the 16 seeds.
- The bench's bound at 32 entries stays at 0.171, above the specification's minimum. ``make ci-entries`` runs seed 1, which passes; the stream of seed 9 fails it.
