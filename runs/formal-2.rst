formal-2: top 13 with the SRAM pins taken at their clock edge
==============================================================

Both miters of top 13 had failed only on the replay SRAMs' write data, which
they compare at every step (formal-1). In ``formal/ram_sampled.sv`` each
SRAM registers ``ce``, ``we`` and ``addr`` at the rising edge of its clock,
and ``wdata`` only with ``ce`` and ``we`` high, and the miter compares only
those registers. The new miter ``packer_next_gate_sampled`` wraps ``lnk_tx``
in ``transmit_path`` as ``packer_next_gate_func`` does, with this model in
place of the SRAM boxes. It ran once on the RTL of commit ``4a3309d``, which
``fcfcc30`` leaves unchanged, with a two-hour time-out::

   python3 formal/run_miter.py packer_next_gate_sampled --timeout 7200

Result
------

abc pdr found a counterexample after 51 minutes. The miter expects PASS, so
``run_miter.py`` reports it as WRONG and ``make formal`` fails on it. The
engine's log and ``sby.log`` end with::

   Output 0 of miter "model/design_aiger" was asserted in frame 47.  Time =  3060.82 sec
   summary: Elapsed clock time [H:MM:SS (secs)]: 0:51:28 (3088)
   summary: engine_0 (abc pdr) returned FAIL
   summary:   failed assertion miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_7819 at  step 47
   DONE (FAIL, rc=2)

Reading the counterexample
--------------------------

The trace was read from ``miter/engine_0/trace.vcd`` by comparing every
compared output of the two copies at every step. The clock rises at every
odd step. The reset is high from step 1 and falls only at step 47, at the
edge that registers the last difference, so it plays no part. ``scan_en`` is
tied low and every input passes the wrapper's registers, so the trace keeps
to the rules of ``transmit_path``. Compression is off, the far end sends no header and no
replay is asked for.

.. list-table:: Counterexample of ``packer_next_gate_sampled``
   :header-rows: 1
   :widths: 12 88

   * - Step
     - Both copies unless marked
   * - 15 to 43
     - ``link_active`` rises at steps 15, 23, 31 and 37 and falls at steps
       21, 25, 33 and 43. ``link_restart`` stays low throughout.
   * - 19 to 27
     - Four full words are taken on ``net_tx_valid`` and ``net_tx_ready``,
       at the edges of steps 19, 21, 23 and 27.
   * - 31
     - The first word reaches the packer, which sends 17 of its 26 bytes.
   * - 33, 35
     - The second and third words arrive while ``link_active`` is low. No
       data slot is sent, and ``count`` goes from 1 to 3 at the edge of
       step 37.
   * - 37
     - ``next_word`` holds the second word in the unmutated copy and the
       third word in the mutant.
   * - 41
     - ``next_word`` has moved to ``head_word``, and the packer's payload
       differs.
   * - 45
     - The odd SRAM samples the flit with sequence number 3 with ``ce`` and
       ``we`` high, and its write data differ. This is the first compared
       difference.
   * - 47
     - The same flit reaches ``phy_tx_data``, which differs as well.

The two copies can only part after a word arrives while the packer holds two
words and no slot pops the head. ``next_word`` is read only while ``count``
is 2, and up to then the unmutated packer has loaded it with every arrival
that leaves ``count`` at 2. ``link_word`` is clocked only behind
``word_valid``, so in a cycle without an arrival the mutant loads the word
that ``next_word`` already holds. The arrival at step 35 overflows the
two-word packer. The unmutated copy loses the third word and the mutant
loses the second, so the unmutated design is already wrong when the copies
differ. No replay is needed to see the difference, because the flit that is
written at step 45 leaves on ``phy_tx_data`` two edges later.

In the port, ``link_active`` and ``link_restart`` both come from
``lnk_link_ctrl``. ``link_active`` is its ``LINK_ACTIVE`` state, and every
edge that leaves that state, like the reset, also sets ``link_restart`` for
one cycle. The restart clears the ingress delay line, ``link_valid`` and the
packer's ``count``, and ready stays low until ``link_active`` is high again,
so no word that was taken before the fall reaches the packer. The trace
lowers ``link_active`` four times with ``link_restart`` low. ``transmit_path``
leaves both inputs free, so it allows this, but the real neighbour never
does it.

The trace proves that under the rules of ``transmit_path`` the mutant
changes an SRAM write and ``phy_tx_data`` once the packer has taken a third
word. The rest is argued from the RTL and is not proved. ``lnk_link_ctrl``
never lowers ``link_active`` without ``link_restart``. With that rule, the
ready rule of ``lnk_tx_ingress`` keeps a third word out, since it counts the
skip slot and stops at ``store_room``, ``replay_busy`` and ``nak_start``, and
the flush waits for ``flush_empty`` before a replay is sent. If both hold,
top 13 cannot be seen at the port. A test would then need the unmutated
packer to overflow, and the testbench's order and delivery checks would
already fail on the unmutated design.

The link controller's rule
--------------------------

``formal/link_rule.sv`` wraps ``lnk_link_ctrl`` and asserts that whenever
``link_active`` falls, ``link_restart`` is high in the same cycle. ``make
formal-link-rule`` proves it in sby (abc pdr, under a second). On a copy of
the controller without the restart on an init request, ``make
formal-link-rule-bad`` fails as it must, with a counterexample at step 260.

The miter ``packer_next_gate_link`` is ``packer_next_gate_sampled`` with
that rule held in ``transmit_path`` (``LINK_RULE``): once ``link_active`` is
high, the wrapper keeps it high unless ``link_restart`` rises at the same
edge. It ran once at commit ``f849515``'s RTL with a two-hour time-out::

   python3 formal/run_miter.py packer_next_gate_link --timeout 7200

   summary: engine_0 (abc pdr) did not return a status
   DONE (TIMEOUT, rc=8)

It is undecided, so ``make formal`` fails on it as well. Whether top 13 can
be seen at the port stays open.

What was not done
-----------------

- ``packer_next_gate_link`` was not run past two hours, and
  ``lnk_link_ctrl`` itself was not placed in the wrapper.
- The trace was not replayed in simulation from ``trace_tb.v``.
- ``make formal`` and the other miters were not run again.

What changed in the repository
------------------------------

- ``formal/ram_sampled.sv`` and the miters ``packer_next_gate_sampled`` and
  ``packer_next_gate_link`` in ``formal/run_miter.py``, and the proof of
  the link controller's rule (``formal/link_rule.sv``,
  ``formal/link_rule.sby``, ``make formal-link-rule``), which ``make
  formal`` runs first.
- The miter table of ``doc/plan.rst`` has a row for
  ``packer_next_gate_sampled`` and one for ``packer_next_gate_link``.
  ``make formal`` now fails on six miters, the two undecided ones and the
  four miters of top 13.
