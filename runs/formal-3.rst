formal-3: the three open mutants proved under rules of the unmutated modules
============================================================================

The miters of partition 27 (``queue_slot_reload``) and partition 5
(``rollback_window_end``) had ended undecided at 90 minutes, and the last
miter of top 13 (``packer_next_gate_link``) at two hours (formal-1,
formal-2). Each of the three mutants now has a second miter that holds a
rule of the module as written. The rule is proved in its own job, on the
module as written and on the changed copy, with the miter's wrapper, free
clock, clock-gate latches and zero start, so holding it in both copies
excludes no legal input. The receive check's constraints, which both
miters of partition 27 hold, are now proved as well.

Unless a paragraph says otherwise, every figure below comes from one run
of ``make formal`` at commit ``4636d0c``, whose RTL is that of ``28815d7``,
and from the ``-bad`` targets run beside it at the same commit::

   make formal
   make formal-link-rule-bad formal-check-rule-bad formal-queue-rule-bad \
        formal-flush-rule-bad formal-packer-rule-bad FORMAL_BUILD=build/bad

Rules
-----

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 26

   * - Rule
     - Statement and lemmas
     - Engine
     - Result (as written, changed copy)
   * - ``check_rule``
     - ``lnk_rx_check`` accepts only a data flit outside a restart, and none
       in which a word ends while 8 words are reserved.
     - abc pdr
     - PASS in under a second (as written only, the change is elsewhere)
   * - ``queue_rule``
     - When the slot at the write pointer holds a word, the head is that
       slot, its frame is in and the output register is empty. Lemmas: the
       reservation count equals the words in the placement stage, on
       ``word_valid``, in the slots and in the output register; the slots
       in use run from the head to the write slot; every frame in the fill
       pipeline belongs to a word in a slot and to one of the last k+1
       words taken; every slot without its frame has one in flight.
     - abc pdr, one property
     - PASS in 85 s and 93 s
   * - ``flush_rule``
     - While the replay is sent, the ingress and its delay line are empty.
     - abc pdr
     - PASS in 1 s and 1 s
   * - ``packer_rule``
     - The packer never holds a third word, and while it holds two and no
       link word arrives, its second word equals the link word. Lemmas
       below.
     - smtbmc, depth 3
     - PASS in 8 s and 6 s

The packer's lemmas follow each word from its ready check to the packer.
The check bounds the bytes ahead of a word when it arrives by 42, or 25
with a skip in its first four slots, and counts every word still in the
delay line as 26 bytes. The proof keeps that bound for the word on
``net_tx_ready``, in the ingress register, at each of the five delay
stages and on ``link_valid``, from the packer's ``stored`` bytes and the
slots ahead. A 22-byte word behind the head keeps the 4 bytes of margin
that the check gave it. For the word in the ingress register that margin
holds only if the word behind the head arrived at the last edge, which a
ghost register in ``transmit_path`` records. Further lemmas give the skip
flags from ``slot_count``, bound each suffix sum of the ingress, relate
``stored`` to ``count``, ``remaining`` and ``next_short``, keep the link
up (or restarting) and the replay store out of ``REPLAY_SEND`` while any
word is on its way, and keep room in the replay store for every data
slot still needed (``held`` plus the slots to empty the packer at most
128). With 18 or more bytes left in the head and a word behind it, the
bytes ahead of an arriving word would be at least 44, so the packer pops
the head whenever a word arrives.

Miters
------

.. list-table::
   :header-rows: 1
   :widths: 30 14 22 34

   * - Miter
     - Sign-off mutant
     - Rules held
     - Result
   * - ``queue_slot_reload_full``
     - partition 27
     - ``check_rule``, ``queue_rule``
     - PASS, k-induction at depth 3, in 133 s
   * - ``rollback_window_end_flush``
     - partition 5
     - ``flush_rule``
     - PASS, k-induction at depth 3, in 19 s
   * - ``packer_next_gate_count``
     - top 13
     - ``link_rule``, ``packer_rule``
     - PASS, k-induction at depth 3, in 88 s

Each of the three logs ends like this one of ``packer_next_gate_count``::

   summary: Elapsed clock time [H:MM:SS (secs)]: 0:01:28 (88)
   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

Each new miter compares every register and clock-gate latch of both
copies except those that the change can leave different, and those only
where the design reads them: slot 1 of the receive queue while it holds a
word, the rollback window outside the replay, and the packer's second word
and length while it holds two words. ``run_miter.py`` exposes the
registers with ``expose -dff`` before the copies are joined, and the
wrappers add the three masked outputs under ``QUEUE_RULE``, ``FLUSH_RULE``
and ``PACKER_RULE``. The miter of top 13 also cuts out ``lnk_crc32``, as
the SRAMs are cut out, so both copies take the same CRC and its input is
compared instead.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Sign-off mutant
     - Before (formal-1, formal-2)
     - After
   * - partition 27
     - ``queue_slot_reload`` undecided at 90 minutes
     - ``queue_slot_reload_full`` proved
   * - partition 5
     - ``rollback_window_end`` undecided at 90 minutes
     - ``rollback_window_end_flush`` proved
   * - top 13
     - ``packer_next_gate_link`` undecided at two hours
     - ``packer_next_gate_count`` proved

The older miters stay as misses, and ``make formal`` still fails on the
same six of them, each at the 25-minute time-out of ``run_miter.py`` or
before. Every other miter and rule ended as expected::

   == queue_slot_reload: port/lnk_rx_decompress.sv, expect PASS
      ERROR in 1502 s, WRONG
   == rollback_window_end: port/lnk_replay_store.sv, expect PASS
      ERROR in 1502 s, WRONG
   == packer_next_gate_func: port/lnk_tx_packer.sv, expect PASS
      FAIL in 1109 s, WRONG
   == packer_next_gate_sampled: port/lnk_tx_packer.sv, expect PASS
      ERROR in 1502 s, WRONG
   == packer_next_gate_link: port/lnk_tx_packer.sv, expect PASS
      ERROR in 1501 s, WRONG
   == packer_next_gate: port/lnk_tx_packer.sv, expect PASS
      FAIL in 987 s, WRONG
   FORMAL FAIL: queue_slot_reload, rollback_window_end, packer_next_gate_func, packer_next_gate_sampled, packer_next_gate_link, packer_next_gate

The four time-outs are ``DONE (TIMEOUT, rc=8)`` in sby, which
``run_miter.py`` reports as ERROR. ``packer_next_gate_func`` and
``packer_next_gate`` found counterexamples at steps 39 and 25, which were
not read again here.

Earlier forms of the jobs
-------------------------

The forms below ran on the same RTL in the working tree while these
commits were made, and none of them was kept.

- pdr did not find the rules alone. On ``queue_rule`` without lemmas it
  was at frame 22 after about four minutes, and on ``packer_rule`` without
  lemmas at frame 29 after 1,128 s of pdr time, when both were stopped.
  With the queue lemmas as 30 separate assertions, pdr had proved 18 of
  them at frame 30 after about five minutes. Joined into one property they
  proved in 181 s.
- With only the rule held and the window compared outside the replay, the
  miter of partition 5 was at frame 55 in pdr after ten minutes and still
  undecided when it was stopped after 23. With every register compared,
  abc's ``ind -F 2`` proved the inductive step of the miters of partition
  27 and 5 in 33 s and 14 s, pdr proved the miter of partition 27 in 809 s,
  and smtbmc proved it in 180 s and that of partition 5 in 38 s.
- With the CRC left in, smtbmc was still in the induction of the miter of
  top 13 after 15 minutes, and pdr was at frame 15 after eight minutes.
  ``ind -F 2`` proved its inductive step in 353 s with 2.7 million
  conflicts. With the CRC cut out, smtbmc proved the whole miter in 105 s.

Checks that the proofs can fail
-------------------------------

Each rule has a ``-bad`` target that runs its proof on a bad input:

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Result
   * - ``formal-check-rule-bad``
     - ``accept`` without the queue's room
     - FAIL at step 1
   * - ``formal-queue-rule-bad``
     - the wrapper without the reservation constraint
     - FAIL at step 27, in 12 s
   * - ``formal-flush-rule-bad``
     - ``REPLAY_FLUSH`` left without waiting for ``flush_empty``
     - FAIL at step 11, in 1 s
   * - ``formal-packer-rule-bad``
     - ``net_tx_ready`` without ``fits``
     - FAIL at step 13, in 3 s, on the bound for the word on
       ``net_tx_ready`` (bounded check, depth 40)
   * - ``formal-link-rule-bad``
     - unchanged from formal-2
     - FAIL at step 260

The packer rule's bad input fails on a lemma before the packer has taken
a third word. A bounded check in the working tree, with only the
``count`` assertion and the same bad input, showed the third word at step
29; it was not kept. Three more checks in the working tree showed that the
proofs depend on their margins: with 41 in place of 42 the induction of
``packer_rule`` fails on the bound for the word on ``net_tx_ready``,
without the 4-byte margin it fails on ``count != 3``, and changes that are
visible (``next_short`` tied low, slot 1 written only outside a take) end
the new miters as UNKNOWN in 54 s and 6 s.

What was not done
-----------------

- The older miters ran only to ``make formal``'s 25-minute time-out here.
- The rules hold only for the environments of the wrappers. Their inputs
  are free except for the constraints in the test plan's miter table, and
  those rest on ``make formal-link-rule`` and ``make formal-check-rule``.
- The k-induction proofs were run at depth 3 only, the depth at which they
  pass.

What changed in the repository
------------------------------

- ``formal/run_miter.py`` proves a rule with ``--rule NAME`` on the module
  as written and on the miter's changed copy, and runs it on a bad input
  with ``--bad``. A miter or rule may give a depth, and then runs as
  k-induction in smtbmc, and a miter may list the registers that are not
  compared.
- The rules and the masked outputs in ``formal/receive_queue.sv``,
  ``formal/transmit_control.sv`` and ``formal/transmit_path.sv``, the CRC
  box ``formal/crc_box.sv``, and ``formal/check_rule.sv`` with
  ``formal/check_rule.sby``.
- The targets ``formal-check-rule``, ``formal-queue-rule``,
  ``formal-flush-rule`` and ``formal-packer-rule``, which ``make formal``
  runs before the miters, and their ``-bad`` twins.
- The miter table of ``doc/plan.rst`` has rows for the three new miters and
  a table of the rules.
