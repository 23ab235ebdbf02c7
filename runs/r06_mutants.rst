===================================
r06: mutant survivors and the bench
===================================

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic, and the bench must catch 26 and 14 of them. It passed
in CI on commit 1ff632a, and again on 6bbbbbc after the constant-rate and map
change runs were strengthened (clean clones, 12 cores, about 20 minutes).
Survivors were not tried for equivalence in either run, because the proof did
not finish within its 15 minutes, so none of them is known to be equivalent.

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - Mutant
     - Place and change
     - 1ff632a
     - 6bbbbbc
   * - 4
     - ``gmp_cm_gen``: the lowest slot of the wrong channel gives the fill
     - survived
     - caught
   * - 11
     - ``gmp_extractor``: a receive window close on every frame
     - survived
     - caught
   * - 12
     - ``gmp_demap_prefetch``: a demap read in flight at a restart is kept
     - survived
     - survived
   * - 18
     - ``gmp_map_prefetch``: a mapper read in flight at a restart is kept
     - survived
     - survived
   * - 90, 100
     - ``gmp_ingress``: the residue bytes of slot 0 or 7 are not killed at a
       restart
     - survived
     - survived
   * - 96
     - ``gmp_map_control``: the taken map is loaded when no map is taken
     - survived
     - caught
   * - 107
     - ``gmp_compactor``: slot 0 publishes its pointer while disabled
     - survived
     - survived
   * - 109
     - ``gmp_regfile``: a counter write to any group clears a counter of
       group 3
     - survived
     - survived

In the run on 6bbbbbc, mutant 4 failed the constant-rate run, which now
gives three sources of different rates and checks every Cm that the
sigma-delta carries against its own source, mutant 96 failed the map change
run, and mutant 11 failed the registers run (``mutants/mutants.csv`` of that
run). The six left
need a map change that restarts a channel on slot 0 or 7 while reads are in
flight and follows its stream, and a register run that checks every other
counter after each clearing write. Those tests are not written yet.
