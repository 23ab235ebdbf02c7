===========================================
r02: first placement, compactor wire delays
===========================================

The first placement ran on the RTL before the ingress rebuild, with eight
channels (83,809 synthesized cells), through floorplan, grid, scan swap,
global placement, ``repair_design`` and detailed placement. There was no
timing repair in the placement stage.

::

   cells 98253, 1880531 um2; srams 770133 um2; core 4835097 um2
   utilization 0.463 (cells over the core less the srams)
   setup at slow: worst slack -1.529 ns, total negative slack -35.706 ns

The worst paths ended in the compactor residues
(``u_extractor.u_compactor.residue_slot[1]...``). About 3.5 ns of each was
logic, and the rest was weak gates (``nand2_1``, ``o21ai_1``) driving nets of
0.10 to 0.15 pF at slews of 1.1 to 1.5 ns, because the east gap's fence had to
grow into the middle to hold the demap side at 60% and its control came from
the extractor in the middle.

Before the next run the compactor and the ingress were finished and the
channel count was set to 6 (r01), so the netlist fell to 68,231 cells and the
outline shrank. In r03 the compactor no longer appears among the worst paths.
That run was not set up to tell how much each change gave.
