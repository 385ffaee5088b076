====================================================
R13: length of the landing checks, the top's mutants
====================================================

``make ci`` took 1,856 s at commit ``5d80569`` against an aim of 20 minutes, and the top's mutant run (``signoff run signoff/vbc_hub_eco.toml --only mutants``) was 1,850 s of it. Every other step ends within four minutes, beside it. The mutant run was therefore timed step by step from the dates of its logs, in a fresh clone of commit ``16b3e54`` with an empty build folder and an empty HOME, where ``.ci/run`` passed 15 of 15 steps in 1,602 s with the mutant run on 13 threads.

The run is set by the extra bench's ``drop_count``. It must see 65,536 records dropped, and strobes closer than 77 ring cycles are suppressed, so it simulates at least 20.2 million clk_core cycles (21 million at the 80-cycle period it uses). On sign-off's mutated netlist this takes 228 to 238 s with no mutant on, and 310 to 350 s with one on. Sign-off runs it on the unmutated design, then again once that has passed, before any mutant starts. Each mutant that the main bench misses runs it too. A mutant that survives every run and is then set aside or proved equivalent is drawn again only after that analysis, and the redrawn mutant runs the long runs once more. In release 1.2, 3 and 24 are set aside and 91 is equivalent, because the new arbitration leaves the lane's read grant and the forced take without effect. The redraws are 30 and 31 for the first and 110 and 111 for the second, and 110 is equivalent in turn. So four long runs follow one another:

.. list-table::
   :header-rows: 1

   * - Step of the mutant run
     - Ends at (s)
   * - bench built on the mutated netlist
     - 23
   * - ``drop_count`` without a mutant, first and second run
     - 281, 508
   * - the 44 first-drawn mutants that the main bench catches, and 12, which ``command_count`` catches
     - 602
   * - the long runs of 3, 24, 91, 94 and 100, side by side
     - 907 to 946
   * - analysis of 3, 24 and 91, then redraws 30, 31, 110
     - 1,054
   * - long runs of 110 (equivalent), then redraw 111 (caught)
     - 1,307, 1,336
   * - long runs of 31 (survivor), then its analysis
     - 1,456, 1,563
   * - end of the run
     - 1,597

At most six simulations ran at once after 602 s, so more threads do not shorten the run. A trial held the four partitions in soft reset during ``drop_count``, since the count is the top's own. Over an eighth of the run on the RTL this saved a third of the time. On the mutated netlist the whole mutant run still took 1,592 s on 14 threads, so the change was not kept.

With four long runs in series and sign-off's analysis after two of them, the mutant run cannot end much before 1,500 s on this machine. The landing checks cannot meet 20 minutes unless the long runs leave the mutant check. They are the only runs that catch mutants 12 and 94, so they stay. A mutant run under the release bars, where the extra bench does not count, is refused by sign-off together with ``--only``. CI now runs the mutant run on 9 threads, so that with the other steps' two threads each it never oversubscribes the 15 cores.

Each run below is ``.ci/run`` in a fresh clone with an empty build folder and an empty HOME, and each passed 15 of 15 steps. The simulation speed varied by a third between the runs at ``16b3e54`` and ``10ec627``, with nearly nothing else running in either, so the same steps took 1,602 s once and 2,025 s the other time:

.. list-table::
   :header-rows: 1

   * - Commit
     - Mutant run threads
     - Other work on the machine
     - ``drop_count`` without a mutant, two runs (s)
     - Mutant run (s)
     - Landing checks (s)
   * - ``5d80569``
     - 10
     - not recorded
     - 259, 289
     - 1,850
     - 1,856
   * - ``16b3e54``
     - 13
     - none
     - 228, 238
     - 1,597
     - 1,602
   * - ``554b303``
     - 9
     - proofs and simulations, up to 8 threads
     - not kept
     - 1,856
     - 1,864
   * - ``10ec627``
     - 9
     - two proofs of under a minute
     - 311, 334
     - 2,018
     - 2,025
