Lane RTL comparison
===================

Sign-off's RTL comparison (``rtl``) failed on lane run 11 with 6,905 of 15,912 registers unproved, nine of
them proved different, while the final netlist equals the synthesized one and passes every bench run. We
took it apart on synthesized netlists, since the check reads the final database and a synthesized one
shows the same failure in eight minutes instead of a whole run. Each trial's ``1_synth.odb`` was given to
``signoff run signoff/det_lane.toml --only rtl`` as the final database of a variant of its own.

Causes
------

The synthesized netlist of lane run 12 (flow of ``409c21d``, RTL of ``b87f806``) gives the run 11
picture::

    fail registers: 6561 of 15916 registers' next states differ from the RTL: u_demapper.scaled_mod[0],
      u_demapper.scaled_mod[1], u_solver.u_recip.count_below, u_solver.u_recip.count_equal, ...
    fail macros: 36 of 830 macro inputs differ from the RTL
    note: 400 registers of the RTL have no partner
    note: 160 registers of the final netlist have no partner

We found three causes.

- Register arrays. Yosys infers an unpacked array of registers as a memory, and where every word is
  written in the same cycle it widens the memory into one word. The demapper's ``front_level`` (two
  words of 18 bits) became a single 36-bit word, and the netlist named its flops ``front_level[0][0]`` to
  ``front_level[0][35]``, so ``front_level[1]`` of the RTL had no partner. Eleven arrays of the lane were
  widened so. ``flow/common/register_arrays.tcl`` now maps every memory that has a write port to flops,
  word by word, before synthesis starts (trial ``n1``).
- Recoded state machines. Yosys re-encodes the feeder's state and the sequencer's sample counters one-hot,
  and the netlist kept the old names on registers of another meaning. ``-nofsm`` keeps their encoding
  (trial ``n3``).
- Constant exponent bits. In the reciprocal, ``floor_exp_held`` holds ``floor_length - 30``, whose upper six
  bits are 1 for every length from 1 to 16. Synthesis merges those six flops into one, and the comparison
  starts the five RTL flops apart from it, so ``count_below``, ``count_equal`` and ``seed_exp[6]`` to
  ``[10]`` are proved different from such a start. Holding the length instead, with the exponent formed
  from it, removes the merge (trial ``n2``, an RTL change that has not been made in the repository).

Results
-------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - registers not proved
     - proved different
     - RTL registers without partner
     - netlist registers without partner
     - macro inputs
   * - run 12 synthesized
     - none
     - 6,561
     - 10
     - 400
     - 160
     - 36 fail
   * - ``n1``
     - register arrays mapped first
     - 5,964
     - 7 (the reciprocal)
     - 293
     - 54
     - 16 fail
   * - ``n2``
     - ``n1``, length held in the reciprocal
     - 7,500
     - 544
     - 293
     - 54
     - pass
   * - ``n3``
     - ``n2``, ``-nofsm``
     - 6,083
     - 0
     - 275
     - 34
     - pass

In ``n2`` the random runs went further and found differences behind the recoded state machines, which
``n3`` removes. No register is proved different in ``n3``. What is left rests on registers that synthesis
removed or merged (``u_solver.u_output.held_inverted``, 104 bits that nothing reads, the MAC cells'
``g_register.value`` and the exponents' top bits) and on three sequencer outputs that the RTL side names by
the solver's net (``u_solver.run_cell4``, ``program_select``, ``fill``). The comparison starts each such
register apart from its netlist partner and reports every register behind it as unproved::

    note: every difference comes through those registers: rebuild if the RTL changed; if synthesis
      moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

The synthesis settings of ``n1`` and ``n3`` are in the lane flow from the commit of this record, and
lane run 12 was synthesized before them. The reciprocal change and the remaining merged registers are for
the next lane run. Cells at synthesis: 95,665 (run 12), 95,203 (``n1``), 95,457 (``n3``).

Not run
-------

Bench, coverage and mutants on the changed reciprocal; ``n3`` through placement.
