formal-1: the undecided mutant miters on the repaired RTL
=========================================================

The miters of partition 5 (``rollback_window_end``), partition 27
(``queue_slot_reload``) and top 13 (``packer_next_gate``) had ended
undecided at the 25-minute time-out on the files of commit ``54bb0f6``. They
ran again on the repaired RTL of commit ``4a3309d``, one miter a run, each
with a 90-minute time-out (``formal/run_miter.py NAME --timeout 5400``), beside
the layout runs of clean-2.

Results
-------

.. list-table::
   :header-rows: 1

   * - Miter
     - Sign-off mutant
     - Result
   * - ``queue_slot_reload``
     - partition 27
     - undecided: ``Reached TIMEOUT (5400 seconds)``, abc pdr at frame 21
   * - ``rollback_window_end``
     - partition 5
     - undecided at the same time-out
   * - ``packer_next_gate``
     - top 13
     - ``engine_0 (abc pdr) returned FAIL`` in 344 s, counterexample at step 39
   * - ``packer_next_gate_func`` (new)
     - top 13
     - ``returned FAIL`` in 1,763 s, counterexample at step 45

Reading the counterexamples
---------------------------

The traces were read from the VCD files that sby writes, comparing each
output of the two copies at every step, with the SRAM pins among them.

``packer_next_gate`` has no constraints. Its trace holds ``scan_en`` high in
nine of its twenty clock cycles, so the clock gates pass every edge, and it
moves ``rst_n`` and other inputs while ``clk`` is high. The nine outputs
agree at every step; the difference is on the write data of the odd replay
SRAM at step 39, in a cycle with ``ce`` and ``we`` high. In the netlist,
``scan_en`` high makes the registers shift their chains, so these cycles have
no counterpart in the functional bench.

``packer_next_gate_func`` wraps ``lnk_tx`` in ``formal/transmit_path.sv``:
``scan_en`` low, every input registered at the rising edge of ``clk``, and
the reset through a flop with an asynchronous clear, so that it falls at any
time and rises only at an edge, as it leaves ``lnk_reset_sync``. Three
earlier forms of the wrapper failed the same way: with free inputs (821 s),
with every input and the reset registered at the edge (2,079 s), and with
the registered reset ANDed with the free one (1,824 s). In the first and
the third the reset falls in every cycle. In the second and the final form
the outputs and the SRAM pins agree until the reset falls, and from then
both SRAMs' write data differ. In the final form they agree up to step 44; at
step 45 the reset falls while ``clk`` is high, with ``we`` high on the odd
SRAM. In the form with a registered reset the reset falls at an edge and the
trace ends in that cycle, with ``we`` high on the even SRAM. The miter
compares the SRAM pins at every step, not only at the edge at which an SRAM
samples them, and the traces end before the next edge, so none of them
shows the difference reaching an SRAM, or a replay reading such an entry
before the reset's new session writes it again.

So neither counterexample shows that top 13 can be seen at the port, and
neither proves the test plan's reason for it. A miter that samples the SRAM
pins only at their clock edge, with ``ce`` high, was not written.

What changed in the repository
------------------------------

- ``formal/transmit_path.sv`` and the miter ``packer_next_gate_func`` in
  ``formal/run_miter.py``.
- The miter table of ``doc/plan.rst``: both miters of top 13 fail, and the
  two others are undecided at 90 minutes. ``make formal`` fails on these
  four, as it failed on the three undecided before.
