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
run).

For five of the six left there is an argument, not a proof, that they change
no output, and hand-applied copies of them in a scratch RTL gave output equal
to the design's, cycle by cycle, in a map change with a killed ingress word and
demap reads in flight:

* 18: a restarting slot is held from the boundary cycle and its prefetch
  restarts four cycles later, after its last read has landed, so no mapper
  read is in flight at a restart.
* 12: a stale demap entry lands before any fresh read, and the restarted
  channel's clock recovery waits for about 14 entries a slot, so the entries
  are reloaded before the egress uses them.
* 90 and 100: every killed slot is reset to its new offset before a word is
  accepted, new words overwrite the positions from the offset up, and the
  transmit side skips those below it.
* 107: the stale pointer of a disabled slot 0 shows for one cycle, in which
  the egress clears that slot. No run disables slot 0, so this rests on the
  argument alone.

Mutant 109 failed a scratch bench in which the back-pressure run checks that a
write to a channel's other counters leaves its DEMAP_EMPTY count standing. That
check is not committed yet, so 109 stays a survivor of the committed bench.
