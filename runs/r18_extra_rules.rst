=====================================================
r18: the kit's extra DRC rules on the release layouts
=====================================================

The sign-off configuration of both revisions sets ``[decks] extra_rules =
false``, and the sign-off command leaves the kit's extra rule decks out at a
release of a block over 10,000 cells. Release 1.1's verdicts therefore say
nothing of them (``release_1.1.rst``). Record r18 runs them apart. It has no
layout of its own.

What ran
========

``make signoff-extra-rules EXTRA_RULES_JOBS=4`` and ``make
signoff-extra-rules REVISION=cnd EXTRA_RULES_JOBS=4`` ran side by side, from
a checkout whose Makefile and sign-off configurations equal commit 00e69d1,
in a new build folder. Each first built its revision to GDS on 8 threads. Each
then wrote a copy of the revision's sign-off configuration into the build
folder with ``extra_rules = true`` and ran the sign-off command's drc check
alone on it (``--only drc``).

The layouts are those of the release run. The flow repeats exactly at a fixed
thread count, and the ECO stage's report gave r16's and r17's slacks. The
base was at +0.238 ns setup at slow, and +0.224 and +0.071 ns hold at slow
and fast. The ΣCnD revision was at +0.265, +0.220 and +0.063 ns. The sign-off
command's report names its inputs by sha256:

::

   base  build/sado_gmp/9_eco.def       c6d9fa962b8d3afaadb4c819913f0986aac3bdd2cda3a7cf3d394b7e81d9b384
   ΣCnD  build/sado_gmp_cnd/9_eco.def   1a7a4c5f058ac262d1abc05b394182a834156ddbb4a588d83caa58f25dfa4541

At commit 00e69d1 the copy of the base's configuration had no top-level
``name``, because the target's test for one also matched a macro's ``name``.
The command therefore labelled the base run ``sado_gmp.extra_rules``. Its
top cell was ``sado_gmp`` in both runs, as the report shows. The target now
always writes the revision's name at the head of the copy. The check was not
run again after that change.

Results
=======

Base revision:

::

   PASS  drc          3 of 3 items passed, 6294 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules
   figures: drc_violations 0

ΣCnD revision:

::

   PASS  drc          3 of 3 items passed, 6431 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules
   figures: drc_violations 0

The release run's drc check ran 590 rules on each revision, without the
extra decks. Each verdict line reads SIGNOFF PARTIAL, because every other
check was left out by ``--only``. This record signs nothing off. It adds
to release 1.1's DRC figure that the extra rules give no marker either.

Time and memory
===============

Nine decks ran per revision, four at a time. The deck ``extra0`` took 100
minutes on the base and 103 on the ΣCnD revision, and it set each run's length. The other eight took 6.5 to 48
minutes each. The largest memory figure in the decks' own logs was 5.08 GB
(``extra0``, ΣCnD), with both runs together at about 29 GB of the machine's
47 GB at the peak that was read. In r10 three of these decks had run 15 to
47 minutes without finishing when that run was stopped.

What was not checked
====================

* The SRAMs are black boxes, as in every drc check of the project. Their
  inside is the kit's.
* Density was not checked, here or at the release, as the command's note
  says. The block has no metal fill of its own.
* The sign-off configuration still leaves the extra rules out. Neither
  revision's SIGNOFF PASS includes them, and a new layout needs this run
  again.
