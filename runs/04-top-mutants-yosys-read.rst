Top mutants: netlist read differently from the RTL
==================================================

The first mutant run at the top stopped before any mutant: "with no mutant
on, run test=workload of olr_top_tb does not pass on the RTL as Yosys reads
it". Eight of the nine runs failed on that netlist, with list counts too high
and STEP1 to STEP7 reading back 0.

The cause was one line of the APB block, a write into the packed step
vector with a variable start::

    step_settings[STEP_W * step_index +: STEP_W] <= ...;

Yosys turns it into a shift with a negative offset, which its Verilog writer
prints as a part-select with a negative start. Verilator evaluates that
select as zero, so only step 0 was ever stored. A 15-bit register per step
with its own enable reads the same in every tool. After the change the
no-mutant runs pass and the top caught 18 of 30 (all) and 16 of 20
(control); its tile survivors are judged at the tile level, and the top's
own survivors got new tests (run 05).
