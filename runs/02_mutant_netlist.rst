.. ----------------------------------------------------------------------------
.. 02_mutant_netlist.rst : mutant bench on the RTL as Yosys reads it
.. ----------------------------------------------------------------------------

===============================================
Run 02: mutants of the lane and a lost cancel
===============================================

The first run of the mutant check (``signoff run signoff/sts_lane.toml
--only lock,design,bench,mutants,coverage``, commit 4f03405) stopped before it
drew a mutant:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 53 s
   error run: with no mutant on, run test=workload of sts_lane_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR cycle 2636
   case workload label 2: release live side 0 handle 724 gen 0 ...
   which expects live side 0 handle 724 gen 1 ...

Seven of the twelve runs failed the same way: a cancel left the handle's
generation at 0. The generation table built its new row with a variable
part-select on the left of an assignment. Yosys reads it correctly and keeps a
shift cell with a negative offset, and its Verilog writer prints that cell as
a part-select with a negative base. The simulator places such a select at bit
0, so every handle whose low three bits were not zero lost its increment. The
synthesized netlist maps the shift into gates and was not affected.

The row is now built with shifts (commit 5bc463a). Yosys proves the new form
equal to the old one, and the bench passes on both the RTL and the RTL as
Yosys reads it.

The next run drew its mutants and caught 25 of 30 in the whole design, one
short of the bar. One survivor inverted the fallback of the stage-3 select,
which is used only when siblings at one price hold sequences more than half
the modulus apart. The sequence run gained a case with three such leaves in
one family (commit 4aeaa26), and the check then passed.

===============================  =============  =============
figure                           before         after
===============================  =============  =============
mutants caught, whole design     25 of 30       26 of 30
control group                    passed         passed
coverage, lines and branches     passed         passed
===============================  =============  =============

The survivors that remain are listed in the verification plan of the README.
