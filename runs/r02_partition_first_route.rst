========================================
R02: First routed partition and sign-off
========================================

The partition was taken from synthesis to GDS with the stages of commit
47f1fba (the layout was built just before that commit's last edits, which
removed two unused settings and moved the GDS into its own folder), at
N = 9, with 8 threads. The stages from placement to GDS take about 1.5 minutes.
``signoff run signoff/lane_pair.toml`` was started whole and stopped after
13 minutes, before mutants, gate simulation, power, IR, DRC, clocks and sdc
had finished.

.. table:: Layout figures

   ================================  ==========================
   Figure                            Value
   ================================  ==========================
   Cells after synthesis / routed    23,626 / 26,929
   Cell area / macro area            4,061 um2 / 1,170 um2
   Utilization / SLVT share          55.4% / 18.9%
   Clock latency / skew (as built)   187 to 199 ps / 11.8 ps
   Macro clock lead                  19 to 40 ps
   Hold buffers                      about 1,100
   Router violations                 0
   Static IR drop (own script)       VDD 0.85%, VSS 0.76%
   ================================  ==========================

The sign-off lines that failed were these::

   FAIL  slack  setup/func/SS: -0.009292 ns, pm_in_b[1] to
         u_acs_array.old_second[0][9]; 28 of 9353 endpoints miss
   FAIL  slack  hold/shift/FF: -0.014358 ns, bist_en to
         u_register_bank.g_bank[1].u_bank.u_macro/raddr_in[1]; 7 endpoints
   FAIL  electrical  port_buffers: bist_en
   FAIL  coverage  branches: 64.567 % (at least 90)

Lock, size, structure, design, LVS (metal traced to cell pins, no deck for
the kit), grid, crossings, placement, equivalence, parasitics, corners,
routing and bench passed.

Diagnosis. The exchange path misses because the 5% derate acts on a
220 ps clock tree with little shared path, against a budget counted from the
mean clock arrival. The shift-mode hold miss is the macro's 50 ps hold on a
path that the flow repaired only under the functional constraints. bist_en
is held by case analysis, which the port buffering step skips. The coverage
figure is the top testbench's basic run alone, which the partition's design
description named. The IR drop is highest in the cell area, not at the
macros, so the rails and via stack carry too little.

Fixes taken into the next run: hold repair in every mode, a port buffer on
bist_en, the partition tested by every testbench run, a denser grid over the
cell area, and useful skew or a shared trunk for the exchange registers.
