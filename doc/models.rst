Protocol models
===============

Two Murphi models check the dictionary and replay protocol of Cloverdale-LNK
before its RTL. ``model/murphi/link.m`` holds two ports that exchange flits in
both directions over wires that corrupt and lose flits, with a reset of one
port in mid-traffic. ``model/murphi/pipeline.m`` is a cycle model of one port's
lookup and install pipeline, a second port that shares its bank, and the far
end's shadow copy and decompression. Both are written at the smallest size at
which requests collide. rumur turns each into a C verifier that explores every
reachable state.

The models found five faults in the rules of the specification. Each is
described below with its trace, the rule that fixes it and a directed test.
The models as committed contain every fix, and each fix can be switched back
to its faulty form by a constant so that you can see the checker find it.

Running the models
------------------

``make model`` runs every checked configuration and ``make model-faults``
runs every faulty one. Both need the Debian package ``rumur`` and a C
compiler. Each run takes under two minutes on four threads, plus about a
minute to compile its verifier, so ``make model`` takes about seven minutes
and ``make model-faults`` about eight.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``MODEL_THREADS``
     - 4
     - verifier threads
   * - ``MODEL_TIMEOUT``
     - 300
     - limit for one run in seconds
   * - ``MODEL_BUILD``
     - ``build/murphi``
     - generated models, verifiers and logs

``model/murphi/check.sh`` runs one configuration. It copies the model into
``MODEL_BUILD`` with the constants of that configuration substituted,
generates the verifier, compiles it with ``cc -O2 -mcx16``, runs it under the
time limit and prints one line with the verdict, the number of states and the
time. A run expected to pass fails on any error, deadlock or liveness
violation. A run expected to fail passes only when the verifier reports an
error. A missing tool, a failed compilation, a time-out or a log without a
state count fails either kind, and so does the make target. The full log of
each run, with its counterexample trace, stays in ``MODEL_BUILD``.

Link model
----------

Each port has its link control (init states, the acknowledge and confirm
flags), a transmitter and a receiver. The transmitter holds the sequence
numbers, a replay store with a mode (normal, flush, replay), its echo, the
packer's open word and one accepted network word, the dictionary with the
epoch of every pending install, and the committed and open epochs T and O.
The receiver holds E, P, C, the echo last seen, the committed copy, the partly
received word and the receive queue. Each direction has a wire, a FIFO of
flits. Any flit may arrive with a CRC error or be lost, and either port may be
reset.

.. list-table:: Sizes
   :header-rows: 1

   * - Quantity
     - Model
     - Design
   * - sequence numbers
     - modulo 5
     - modulo 256
   * - replay window
     - 2 flits
     - 128 flits
   * - epochs
     - modulo 4, 2 outstanding
     - modulo 16, 14 outstanding
   * - dictionary entries and frames
     - 2 and 2
     - 256 and 2^40
   * - network words
     - 2 from port 0, 1 from port 1
     - unbounded
   * - receive queue
     - 1 word
     - 8 words
   * - flits in flight a direction
     - 2, or 1 in the liveness runs
     - set by the PHY
   * - faults in one run
     - 1 reset and 1 CRC error or loss, or 2 errors and no reset
     - unbounded

Port 0 sends dictionary traffic and port 1 plain words. The dictionary rules
concern one direction only, because a receiver's committed epoch travels in
its own headers, and giving both directions dictionary traffic multiplies the
states without adding a case.

The model checks the following:

* Ownership: while both ports are active, the receiver's copy holds the
  sender's frame for every entry that the sender may reference compressed
  (valid and not pending).
* Data: a compressed word, when its flit is accepted, names an entry that the
  receiver holds with the frame the sender looked up.
* Order: words are delivered in order and never twice, and a word is lost only
  across a restart.
* Epochs: every pending install lies in T + 1 to O - 1.
* Unexpected messages: a word tail with no word open, a word header while one
  is open, and, at an active port taking a data or idle flit, an ack outside
  the window of held flits, an epoch outside T to O - 1, an echo change
  without a NAK and a NAK phase change during a flush.
* Progress (liveness runs): from every reachable state a state can be reached
  in which both ports are active, every word has been delivered and
  acknowledged and nothing is left to send.
* Deadlock: no reachable state lacks a transition to another state. This is
  the verifier's own check and is on in every run of both models.

The model leaves out the following, and the reasons are given with each:

* Every word starts in one data flit and ends in the next, so at most one word
  ends in a flit and a word is always partly received across a flit boundary.
  Byte packing and three-flit words are left out.
* The lookup is abstracted: when a word's first flit is sent, the model may
  send it plain, compressed with any committed entry, or install any absent
  frame into any entry. That covers lost arbitration and every victim choice.
  The timing of lookups and invalidates is in the pipeline model, and a
  rollback invalidates its ways at once here.
* Skip flits and the elastic buffer are left out. A skip flit carries nothing
  and may be deleted, so it is the same as no flit, and a reset of
  ``rst_rx{p}_n`` alone loses flits, which the lose rule covers.
* Idle flits enter only an empty wire. Every header change still reaches the
  far end, and the wires do not fill with copies of one idle flit.
* The copy is cleared in the model at a restart, although the SRAM keeps its
  contents, so that any reference to an entry installed before the restart is
  caught.
* The hold-off after a reset ends when both wires are empty and the far end
  owes no confirm or acknowledge, which is a link round trip and the far
  end's turnaround.

Pipeline model
--------------

The model advances one ``clk_link`` cycle at a time. Within a cycle the
registers load from the values of the previous cycle, so every race between
two stages is resolved the way registered logic resolves it.

.. list-table:: Cycles
   :header-rows: 1

   * - Cycle
     - Model
   * - 0
     - A network word may enter the ingress register, unless the rollback
       window is open or the replay store has no room for it.
   * - 1
     - The word's lookup is issued with install permission when the pending
       entries plus the permissions in flight are below the depth, O - T plus
       the permissions is below EPOCH_MOD - 1 and no window is open. In a
       cycle with no word, the invalidate of a rolled-back entry is issued.
   * - 2
     - Crossbar input register.
   * - 3
     - Round robin picks port 0 or port 1. The row is read through the write
       buffer and compared, and an install or invalidate is merged into the
       write buffer if it is free. The buffer drains in a cycle with no grant,
       and the victim counter advances at each install of either port.
   * - 4, 5
     - Response registers.
   * - 6
     - The pending table is checked (a hit on a listed way is a miss), an
       install is recorded with epoch O (rolled back in the window), the
       permission is released, an invalidate result is applied and the word
       is sent.
   * - far end
     - A sent word is accepted, at most one a cycle, goes through a two-cycle
       unpacker and issues its copy read, searching the shadow copy in the
       same cycle. The oldest shadow entry is written to the copy in a cycle
       with no read.

Between cycles, the far end may accept the oldest word, NAK (it then drops
every word until the replay), and send its committed epoch. The sender may
apply that epoch, act on the NAK (commit to the NAK's epoch, mark every
pending entry rolled back, set O to T + 1 and open the window), and start the
replay once every word accepted before the NAK has passed cycle 6. The replay
clears every install in the words not yet accepted and closes the window.

.. list-table:: Sizes
   :header-rows: 1

   * - Quantity
     - Model
     - Design
   * - ports on the bank
     - 2
     - 8
   * - ways of port 0's row
     - 2
     - 4
   * - frames
     - 3, symmetric
     - 2^40
   * - pending table and shadow copy
     - 2
     - PENDING_DEPTH, 16
   * - epochs
     - modulo 4
     - modulo 16
   * - words between ingress and the far end
     - 3
     - replay store of 128 flits
   * - unpacker, accept to copy read
     - 2 cycles
     - at least 2 cycles
   * - NAKs and network words in one run
     - 1 NAK and 5 words, or no NAK and unbounded words
     - unbounded

Three frames are the fewest with which an install can overwrite a valid way,
because a lookup must miss while both ways are valid. Frames are a symmetric
type, so the checker folds their permutations.

The model checks that the pending table, the shadow copy and the replay store
never overflow, that pending entries plus permissions stay within the depth,
that O - T plus the permissions stays within the epoch field, that the far end
never commits an epoch the sender has not sent, that a compressed word names
an entry the far end holds with the same frame at that word's place in the
stream, and that decompression restores that frame.

It leaves out the restart and the clearing of rows, the latency bounds, the
rows of other sets and the other six ports, and the receive queue, whose
refusal is one of the causes of the NAK event. The copy read takes the row as
it is in the cycle of issue, as the SRAM model defines, so its three-cycle
return does not change any result and is not modelled. The delay of headers
between the far end and the sender is free, which covers every header
latency.

Results
-------

The times below are for the verifier on four threads, without its
compilation.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Time
     - Result
   * - ``link``
     - 1 reset, 1 error, two-flit wire
     - 4,302,215
     - 29 s
     - no error
   * - ``link_errors``
     - 2 errors, two-flit wire
     - 3,417,746
     - 24 s
     - no error
   * - ``link_progress``
     - 1 reset, 1 error, one-flit wire, liveness
     - 1,829,383
     - 41 s
     - no error
   * - ``link_errors_progress``
     - 2 errors, one-flit wire, liveness
     - 1,768,694
     - 45 s
     - no error
   * - ``pipeline``
     - 1 NAK, 5 words
     - 7,613,688
     - 61 s
     - no error
   * - ``pipeline_stream``
     - no NAK, unbounded words
     - 2,706,434
     - 31 s
     - no error

Rules decided by the models
---------------------------

The rules below complete the specification's link protocol and transmit
pipeline. The first five fix the counterexamples that follow. The others
record what writing the models had to decide.

1. After ``rst_link_n`` a port holds off. It sends init requests and drops
   every flit it receives until every flit sent to or by its previous session
   has arrived, and so has every acknowledge or confirm that the far end owed
   for one of them. That is one link round trip plus the far end's turnaround,
   and the specification must give it as a number of cycles for the longest
   PHY round trip. The init table itself stays as it is.
2. A restart sets O to 1 (T + 1), not 0.
3. ``net_tx_ready`` requires room in the replay store for every flit that the
   accepted words can still fill, in addition to the new word, so that the
   flush at a NAK always fits.
4. The shadow copy takes an install when its word enters decompression, in the
   cycle in which that word would issue its copy read, and not when its flit
   is accepted. C still advances at acceptance.
5. A commit never removes a rolled-back entry. A rolled-back entry leaves the
   table only when the invalidate of its way is done, and an invalidate that
   is not done is issued again.
6. The model takes headers from every flit with a good CRC except skip flits,
   init flits included, and passes with that rule. The design takes them from
   data and idle flits only, which the model does not check.
7. An active port never takes a data or idle header whose ack lies outside its
   window, whose epoch lies outside T to O - 1 or whose echo changed without a
   NAK. The rule that such values are ignored serves only around a restart.
8. The bound ``O - T + permissions in flight < 15`` allows 14 outstanding
   installs, not 15. The model keeps the bound, so the count should read 14.
9. An invalidate takes the lookup slot of a cycle with no network word, which
   the rollback window provides, since ``net_tx_ready`` is low in it.
10. A lookup that hits a pending way must count as a miss only because the
    install may be rolled back. Without a NAK the pipeline model passes with
    compressed hits on pending ways, so the rule is tested by a NAK run.

Two more rules were tried while the hold-off ended as soon as the wires were
empty: an active port that restarts on an acknowledge arriving after data or
idle flits, and a port restarted by a request that goes active only on a
confirm. Each closed one path by which a port paired with an acknowledge meant
for the far end's previous session. Once the hold-off also covers the
acknowledge that the far end owes, the model passes without either of them,
with two resets and one error in a run, so the model does not need them. The
design keeps both as a margin for a far end whose round trip outlasts the
hold-off, together with the 1,024-cycle limit on an exchange that they make
necessary. The model was not run with them and the final hold-off together.

Counterexamples
---------------

Each trace below is the checker's, shortened to its steps. Port A and port B
are the two ends of one link. Each counterexample is also a directed test.
Test 1 needs a link partner with its own ``rst_link_n``, because one top has
a single ``rst_link_n`` for all its ports, so tests 1 and 2 run in the two-die
testbench (runs ``holdoff`` and ``open_epoch``). Test 1 is reproduced up to
its cause, as the test plan in the specification explains.

1. Reset port takes a confirm from the previous session (``INIT_HOLDOFF``)

   A and B finish the init exchange, and A answers B's last acknowledge with a
   confirm. A installs frame 1 in entry 0, B commits it, and A commits it on
   B's header. B is reset while A's confirm is still in flight. Leaving reset,
   B takes that confirm as the far end's init, sends an acknowledge and goes
   active without ever sending a request, so A does not restart. A keeps
   entry 0 committed, which B, after its restart, does not hold. A compressed
   word from A is restored from B's stale copy. Fix: rule 1.

   Test: delay the channel from A to B by more than the reset length. Just
   after the init exchange, when A has sent a confirm for B's last acknowledge
   and one install has committed, assert B's ``rst_link_n`` for its minimum
   length. Check that B sends requests and drops every flit during its
   hold-off, that A restarts on one of B's requests, and that no compressed
   word is restored with a wrong frame afterwards.

2. Restart with O = 0 (``RESTART_OPEN_EPOCH``)

   After the init exchange A installs frame 1 in entry 0 with epoch 0. B
   expects C + 1 = 1, so it takes the word as having no install. A installs
   frame 2 in entry 1 with epoch 1, which B commits. B's header carries epoch
   1, and A commits every pending install up to it, entry 0 included. A's next
   hit on frame 1 is sent compressed and B restores a frame it never received.
   Fix: rule 2.

   Test: after a restart, send two requests with new frames in two sets, then
   a request for the first frame, and check its restored address. Check also
   that the first install after a restart carries epoch 1.

3. Flush cannot fit in a full replay store (``RESERVE_STORE``)

   A holds two flits, a whole window. The second holds the header of a word
   whose tail is still to be sent. The first flit reaches B with a CRC error
   and B NAKs. A must send the tail before its replay, but the store is full
   and B, waiting for the echo, acknowledges nothing. The link stops for good.
   Fix: rule 3.

   Test: hold B's flits to A in the channel until A's replay store holds 127
   flits, using 26-byte words so that a word is open at the packer, then
   corrupt the oldest held flit once and release B's flits. Check that A sends
   the open word's flits, replays and delivers every word, and that
   ``net_tx_ready`` was low whenever the held flits plus the flits owed by
   accepted words reached 128.

4. A later commit overtakes an older compressed word in the shadow copy
   (``SHADOW_AT_DECOMPRESSION``)

   A installs frame 1 in way 0 and frame 2 in way 1 of one set, and both
   commit. A word for frame 1 hits way 0 and is sent compressed. The next word,
   for frame 3, misses and installs in way 0, the victim. B accepts the
   compressed word in one cycle and the install in the next, and the install
   goes to the shadow copy at acceptance. Two cycles after its acceptance, the
   compressed word searches the shadow copy, finds way 0 with frame 3 and
   restores frame 3. Fix: rule 4.

   Test: on one port, fill a set with committed frames so that the victim
   counter points at a valid way, then send back to back a request that hits
   that way and a request with a new frame of the same set, so that both words
   end in consecutive flits at the far end. Check that the first request is
   restored with its own frame.

5. Commit removes a rolled-back entry before its invalidate
   (``COMMIT_SKIPS_ROLLED_BACK``)

   A request for frame 2 is issued with permission. B NAKs and A opens the
   rollback window. The bank then installs frame 2 in way 0, which is recorded
   as rolled back and sent without its install bit. Its invalidate is refused
   once, because the other port holds the write buffer. After the replay A
   installs frame 1 in way 1 with epoch 1, B commits it, and A's commit of
   epoch 1 also removes the rolled-back entry. A's next lookup of frame 2 hits
   way 0, is sent compressed and names a frame that B never installed. Fix:
   rule 5.

   Test: issue a request with a new frame on port p and corrupt the flit that
   the far end expects, so that the NAK reaches p while the request is between
   cycles 1 and 3. Keep another port installing in the same bank so that the
   invalidate is refused. After the replay, send a request with another new
   frame, let it commit, then request the first frame again and check its
   restored address.

The other fault runs set back rules that the specification already has, and
show that the models find them: the NAK echo, headers from dropped flits,
commit before rollback, cleared installs in replayed flits, the voided
install of a partly received word, permission reserved at issue, the pending
check on hits and the write buffer read-through.

Fault runs
----------

``make model-faults`` sets one rule back to its faulty form in each run and
expects the checker to report an error. The constant that holds each rule is
named in the model's constant section. The finding is the first check that
fails. Faults of the receive path first show as a header epoch outside the
sender's window, which comes before the wrong frame that would follow. With
O restarting at 0, the first failing check is the pending-table window, and
without that check the ownership invariant fails as in counterexample 2. A
fault run stops at its first error, so its state count depends on the timing
of the verifier's threads and changes a little from run to run.

.. list-table::
   :header-rows: 1

   * - Run
     - Faulty rule
     - Finding
     - States
   * - ``link_no_echo_wait``
     - ``ECHO_WAIT``: a receiver does not wait for the echo
     - epoch outside the window
     - 152,434
   * - ``link_header_from_accepted``
     - ``HEADER_FROM_DROPPED``: headers only from accepted flits
     - liveness violated
     - 1,653,802
   * - ``link_rollback_first``
     - ``COMMIT_BEFORE_ROLLBACK``: rollback before the NAK's epoch
     - epoch outside the window
     - 178,423
   * - ``link_replay_keeps_install``
     - ``CLEAR_REPLAYED_INSTALL``: replayed flits keep installs
     - epoch outside the window
     - 386,335
   * - ``link_partial_install_kept``
     - ``VOID_PARTIAL_INSTALL``: a rewind keeps the partial word's install
     - epoch outside the window
     - 215,063
   * - ``link_no_store_reserve``
     - ``RESERVE_STORE``: ready needs one free flit only
     - liveness violated
     - 2,612,870
   * - ``link_no_holdoff``
     - ``INIT_HOLDOFF``: no hold-off after reset
     - ownership invariant
     - 440,828
   * - ``link_open_epoch_zero``
     - ``RESTART_OPEN_EPOCH``: O restarts at 0
     - pending install outside the epoch window
     - 514
   * - ``pipeline_permission_at_compress``
     - ``RESERVE_AT_ISSUE``: permission against the table only
     - table overflow invariant
     - 127
   * - ``pipeline_pending_hit_used``
     - ``PENDING_HIT_IS_MISS``: a hit on a pending way is compressed
     - compressed against an entry not held
     - 231,852
   * - ``pipeline_no_read_through``
     - ``READ_THROUGH``: lookups read the SRAM row only
     - compressed against an entry not held
     - 738,497
   * - ``pipeline_commit_rolled_back``
     - ``COMMIT_SKIPS_ROLLED_BACK``: a commit removes rolled-back entries
     - compressed against an entry not held
     - 1,093,034
   * - ``pipeline_shadow_at_acceptance``
     - ``SHADOW_AT_DECOMPRESSION``: shadow entry written at acceptance
     - wrong frame restored
     - 590,222
