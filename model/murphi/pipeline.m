-- Lookup and install pipeline of one port and the far end's decompression

const
  -- sizes
  WAYS: 2;
  FRAMES: 3;
  DEPTH: 2;
  EPOCH_MOD: 4;
  STORE: 3;
  UNPACK_DELAY: 2;
  NAKS: 1;

  -- network words in one run, 0 for no limit
  WORDS: 5;

  -- rules, each at its checked value
  RESERVE_AT_ISSUE: true;
  PENDING_HIT_IS_MISS: true;
  READ_THROUGH: true;
  COMMIT_SKIPS_ROLLED_BACK: true;
  SHADOW_AT_DECOMPRESSION: true;

type
  Way: 0..WAYS-1;
  -- frames are interchangeable, so the checker folds their permutations
  Frame: scalarset(FRAMES);

  Cell: record
    valid: boolean;
    frame: Frame;
  end;

  Epoch: 0..EPOCH_MOD-1;
  Slot: 0..DEPTH;

  Op: enum { LOOKUP, INVALIDATE };
  Result: enum { LOST, MISS, HIT, INSTALLED, DONE, NOT_DONE };

  -- one pipeline register of the transmit path
  Stage: record
    valid: boolean;
    op: Op;
    frame: Frame;
    way: Way;
    perm: boolean;
    result: Result;
  end;

  WordKind: enum { PLAIN, INSTALL, COMPRESSED };

  -- frame of a compressed word is the one the sender meant, for checking
  Word: record
    valid: boolean;
    kind: WordKind;
    way: Way;
    frame: Frame;
    epoch: Epoch;
    sendable: boolean;
  end;

  Pending: record
    valid: boolean;
    way: Way;
    epoch: Epoch;
    rolled: boolean;
    invalidating: boolean;
  end;

  Shadow: record
    valid: boolean;
    way: Way;
    frame: Frame;
  end;

var
  -- transmit pipeline: ingress register and cycles 1 to 5
  ingress: Stage;
  stage: array [1..5] of Stage;
  pending: array [0..DEPTH-1] of Pending;
  committed: Epoch;
  open_epoch: Epoch;
  window: boolean;
  nak_seen: boolean;

  -- bank, with port 0's row only
  row: array [Way] of Cell;
  buffer_valid: boolean;
  buffer_own: boolean;
  buffer_row: array [Way] of Cell;
  victim: Way;
  last_grant: 0..1;

  -- words sent and not yet accepted, in stream order
  sent: array [0..STORE-1] of Word;

  -- far end receiver
  commit: Epoch;
  waiting: boolean;
  -- committed entries as of the last accepted word, for checking
  stream: array [Way] of Cell;
  accepted: boolean;
  unpack: array [0..UNPACK_DELAY-1] of Word;
  shadow: array [0..DEPTH-1] of Shadow;
  copy: array [Way] of Cell;
  naks_left: 0..NAKS;
  words_left: 0..WORDS;

function epoch_diff(a: Epoch; b: Epoch): 0..EPOCH_MOD-1;
begin
  return (a + EPOCH_MOD - b) % EPOCH_MOD;
end;

function pending_count(): Slot;
var
  n: Slot;
begin
  n := 0;
  for i: 0..DEPTH-1 do
    if pending[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Permissions reserved by requests that have not reached cycle 6
function permits(): 0..5;
var
  n: 0..5;
begin
  n := 0;
  for i: 1..5 do
    if stage[i].valid & stage[i].op = LOOKUP then
      if stage[i].perm then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function listed(w: Way): boolean;
begin
  for i: 0..DEPTH-1 do
    if pending[i].valid then
      if pending[i].way = w then
        return true;
      end;
    end;
  end;
  return false;
end;

function words_in_flight(): 0..STORE+6;
var
  n: 0..STORE+6;
begin
  n := 0;
  if ingress.valid then
    n := n + 1;
  end;
  for i: 1..5 do
    if stage[i].valid & stage[i].op = LOOKUP then
      n := n + 1;
    end;
  end;
  for i: 0..STORE-1 do
    if sent[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_stage(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

-- Keep the pending table packed from slot 0
procedure pack_pending();
begin
  for round: 1..DEPTH do
    for i: 0..DEPTH-2 do
      if !pending[i].valid & pending[i + 1].valid then
        pending[i] := pending[i + 1];
        undefine pending[i + 1];
        pending[i + 1].valid := false;
      end;
    end;
  end;
end;

procedure add_pending(w: Way; e: Epoch; rolled: boolean);
var
  placed: boolean;
begin
  placed := false;
  for i: 0..DEPTH-1 do
    if !placed & !pending[i].valid then
      pending[i].valid := true;
      pending[i].way := w;
      pending[i].rolled := rolled;
      pending[i].invalidating := false;
      if rolled then
        undefine pending[i].epoch;
      else
        pending[i].epoch := e;
      end;
      placed := true;
    end;
  end;
  assert placed "pending table overflow";
end;

procedure send_word(w: Word);
var
  placed: boolean;
begin
  placed := false;
  for i: 0..STORE-1 do
    if !placed & !sent[i].valid then
      sent[i] := w;
      placed := true;
    end;
  end;
  assert placed "replay store overflow";
end;

procedure add_shadow(w: Way; f: Frame);
var
  placed: boolean;
begin
  placed := false;
  for i: 0..DEPTH-1 do
    if !placed & !shadow[i].valid then
      shadow[i].valid := true;
      shadow[i].way := w;
      shadow[i].frame := f;
      placed := true;
    end;
  end;
  assert placed "shadow copy overflow";
end;

-- Commit every pending install up to epoch c
procedure commit_to(c: Epoch);
var
  span: 0..EPOCH_MOD-1;
begin
  span := epoch_diff(c, committed);
  assert span < epoch_diff(open_epoch, committed) "far end committed an epoch never sent";
  for i: 0..DEPTH-1 do
    if pending[i].valid then
      if pending[i].rolled then
        if !COMMIT_SKIPS_ROLLED_BACK & !pending[i].invalidating then
          undefine pending[i];
          pending[i].valid := false;
        end;
      elsif epoch_diff(pending[i].epoch, committed) <= span then
        undefine pending[i];
        pending[i].valid := false;
      end;
    end;
  end;
  pack_pending();
  committed := c;
end;

-- Cycle 6: pending-table check and word header
procedure compress(s: Stage);
var
  w: Word;
begin
  undefine w;
  w.valid := true;
  w.kind := PLAIN;
  w.sendable := !waiting;

  if s.op = INVALIDATE then
    for i: 0..DEPTH-1 do
      if pending[i].valid then
        if pending[i].rolled & pending[i].invalidating & pending[i].way = s.way then
          if s.result = DONE then
            undefine pending[i];
            pending[i].valid := false;
          else
            pending[i].invalidating := false;
          end;
        end;
      end;
    end;
    pack_pending();
    return;
  end;

  switch s.result
  case HIT:
    if !(PENDING_HIT_IS_MISS & listed(s.way)) then
      w.kind := COMPRESSED;
      w.way := s.way;
      w.frame := s.frame;
    end;
  case INSTALLED:
    add_pending(s.way, open_epoch, window);
    if !window then
      w.kind := INSTALL;
      w.way := s.way;
      w.frame := s.frame;
      w.epoch := open_epoch;
      open_epoch := (open_epoch + 1) % EPOCH_MOD;
    end;
  else
  end;
  send_word(w);
end;

-- Cycle 3: arbitration, row read through the write buffer, compare, install
procedure bank(var s: Stage; other: 0..2);
var
  grant: 0..2;
  view: array [Way] of Cell;
  target: Way;
  found: boolean;
begin
  -- round robin, starting after the last granted port
  grant := 2;
  if s.valid & other != 0 then
    grant := 1 - last_grant;
  elsif s.valid then
    grant := 0;
  elsif other != 0 then
    grant := 1;
  end;

  if READ_THROUGH & buffer_valid & buffer_own then
    view := buffer_row;
  else
    view := row;
  end;

  if s.valid then
    if grant != 0 then
      if s.op = LOOKUP then
        s.result := LOST;
      else
        s.result := NOT_DONE;
      end;
    elsif s.op = INVALIDATE then
      if buffer_valid then
        s.result := NOT_DONE;
      else
        view[s.way].valid := false;
        undefine view[s.way].frame;
        buffer_valid := true;
        buffer_own := true;
        buffer_row := view;
        s.result := DONE;
      end;
    else
      found := false;
      for w: Way do
        if !found & view[w].valid & view[w].frame = s.frame then
          found := true;
          s.way := w;
        end;
      end;
      if found then
        s.result := HIT;
      elsif s.perm & !buffer_valid then
        -- lowest invalid way, else the victim
        target := victim;
        found := false;
        for w: Way do
          if !found & !view[w].valid then
            found := true;
            target := w;
          end;
        end;
        view[target].valid := true;
        view[target].frame := s.frame;
        buffer_valid := true;
        buffer_own := true;
        buffer_row := view;
        victim := (victim + 1) % WAYS;
        s.way := target;
        s.result := INSTALLED;
      else
        s.result := MISS;
      end;
    end;
  end;

  -- port 1 works on its own row
  if grant = 1 & other = 2 & !buffer_valid then
    buffer_valid := true;
    buffer_own := false;
    undefine buffer_row;
    victim := (victim + 1) % WAYS;
  end;

  -- drain the write buffer in a cycle with no grant
  if grant = 2 & buffer_valid then
    if buffer_own then
      row := buffer_row;
    end;
    buffer_valid := false;
    undefine buffer_own;
    undefine buffer_row;
  end;

  if grant != 2 then
    last_grant := grant;
  end;
end;

-- Far end: copy read issue for the oldest word in the unpacker
procedure decompress();
var
  w: Word;
  read: boolean;
  found: boolean;
  frame: Frame;
begin
  read := false;
  w := unpack[UNPACK_DELAY - 1];
  if w.valid then
    if w.kind = COMPRESSED then
      -- newest shadow entry of that index, else the copy as of this cycle
      found := false;
      for i: 0..DEPTH-1 do
        if shadow[i].valid then
          if shadow[i].way = w.way then
            found := true;
            frame := shadow[i].frame;
          end;
        end;
      end;
      if found then
        assert frame = w.frame "decompression restored a wrong frame";
      else
        read := true;
        assert copy[w.way].valid & copy[w.way].frame = w.frame "decompression restored a wrong frame";
      end;
    elsif w.kind = INSTALL & SHADOW_AT_DECOMPRESSION then
      add_shadow(w.way, w.frame);
    end;
  end;

  -- write the oldest shadow entry in a cycle with no read
  if !read & shadow[0].valid then
    copy[shadow[0].way].valid := true;
    copy[shadow[0].way].frame := shadow[0].frame;
    for i: 0..DEPTH-1 do
      if i + 1 < DEPTH then
        shadow[i] := shadow[i + 1];
      end;
    end;
    undefine shadow[DEPTH - 1];
    shadow[DEPTH - 1].valid := false;
  end;

  for i: 0..UNPACK_DELAY-1 do
    if i > 0 then
      unpack[UNPACK_DELAY - i] := unpack[UNPACK_DELAY - i - 1];
    end;
  end;
  undefine unpack[0];
  unpack[0].valid := false;
end;

startstate
begin
  undefine ingress;
  ingress.valid := false;
  for i: 1..5 do
    clear_stage(stage[i]);
  end;
  for i: 0..DEPTH-1 do
    undefine pending[i];
    pending[i].valid := false;
    undefine shadow[i];
    shadow[i].valid := false;
  end;
  committed := 0;
  open_epoch := 1;
  window := false;
  nak_seen := false;

  for w: Way do
    undefine row[w];
    row[w].valid := false;
    undefine stream[w];
    stream[w].valid := false;
    undefine copy[w];
    copy[w].valid := false;
  end;
  buffer_valid := false;
  undefine buffer_own;
  undefine buffer_row;
  victim := 0;
  last_grant := 0;

  for i: 0..STORE-1 do
    undefine sent[i];
    sent[i].valid := false;
  end;
  commit := 0;
  waiting := false;
  accepted := false;
  for i: 0..UNPACK_DELAY-1 do
    undefine unpack[i];
    unpack[i].valid := false;
  end;
  naks_left := NAKS;
  words_left := WORDS;
end;

-- One clk_link cycle, apart from loading the ingress register
procedure tick(other: 0..2);
var
  issue: Stage;
  chosen: boolean;
begin
  -- cycle 6
  if stage[5].valid then
    compress(stage[5]);
  end;

  -- cycles 5, 4 and 3
  stage[5] := stage[4];
  stage[4] := stage[3];
  stage[3] := stage[2];
  bank(stage[3], other);
  stage[2] := stage[1];
  clear_stage(stage[1]);

  -- cycle 1: issue the word's lookup, or an invalidate in a free slot
  clear_stage(issue);
  if ingress.valid then
    issue := ingress;
    issue.op := LOOKUP;
    if RESERVE_AT_ISSUE then
      issue.perm := !window
        & pending_count() + permits() < DEPTH
        & epoch_diff(open_epoch, committed) + permits() < EPOCH_MOD - 1;
    else
      issue.perm := !window & pending_count() < DEPTH
        & epoch_diff(open_epoch, committed) < EPOCH_MOD - 1;
    end;
  else
    chosen := false;
    for i: 0..DEPTH-1 do
      if !chosen & pending[i].valid then
        if pending[i].rolled & !pending[i].invalidating then
          chosen := true;
          pending[i].invalidating := true;
          issue.valid := true;
          issue.op := INVALIDATE;
          issue.way := pending[i].way;
          issue.perm := false;
        end;
      end;
    end;
  end;
  stage[1] := issue;

  -- far end
  decompress();
  accepted := false;
end;

-- Port 1 may send a lookup (1) or a lookup that installs in its own row (2)
ruleset other: 0..2 do
  rule "clock"
    true
  ==>
  begin
    tick(other);
    undefine ingress;
    ingress.valid := false;
  end;

  ruleset f: Frame do
    rule "clock with a network word"
      !window & words_in_flight() < STORE & (WORDS = 0 | words_left > 0)
    ==>
    begin
      if WORDS > 0 then
        words_left := words_left - 1;
      end;
      tick(other);
      undefine ingress;
      ingress.valid := true;
      ingress.frame := f;
    end;
  end;
end;

-- The far end accepts the oldest word, at most one a cycle
rule "accept word"
  sent[0].valid & sent[0].sendable & !waiting & !accepted
==>
var
  w: Word;
begin
  w := sent[0];
  for i: 0..STORE-1 do
    if i + 1 < STORE then
      sent[i] := sent[i + 1];
    end;
  end;
  undefine sent[STORE - 1];
  sent[STORE - 1].valid := false;

  switch w.kind
  case COMPRESSED:
    assert stream[w.way].valid & stream[w.way].frame = w.frame
      "compressed against an entry the far end does not hold";
  case INSTALL:
    if w.epoch = (commit + 1) % EPOCH_MOD then
      commit := w.epoch;
      stream[w.way].valid := true;
      stream[w.way].frame := w.frame;
      if !SHADOW_AT_DECOMPRESSION then
        add_shadow(w.way, w.frame);
      end;
    else
      w.kind := PLAIN;
    end;
  else
  end;

  unpack[0] := w;
  accepted := true;
end;

-- The far end NAKs and drops every word until the replay
rule "far end NAK"
  !waiting & naks_left > 0
==>
begin
  naks_left := naks_left - 1;
  waiting := true;
  nak_seen := true;
  for i: 0..STORE-1 do
    if sent[i].valid then
      sent[i].sendable := false;
    end;
  end;
end;

-- The NAK header reaches the sender: commit, then roll back
rule "act on NAK"
  nak_seen & !window
==>
begin
  if commit != committed then
    commit_to(commit);
  end;
  for i: 0..DEPTH-1 do
    if pending[i].valid then
      if !pending[i].rolled then
        pending[i].rolled := true;
        undefine pending[i].epoch;
      end;
    end;
  end;
  open_epoch := (committed + 1) % EPOCH_MOD;
  window := true;
  nak_seen := false;
end;

-- Every accepted word has been flushed, so the replay goes out and the
-- rollback window closes.
rule "replay"
  window & !ingress.valid
  & forall i: 1..5 do !(stage[i].valid & stage[i].op = LOOKUP) endforall
==>
begin
  for i: 0..STORE-1 do
    if sent[i].valid then
      if sent[i].kind = INSTALL then
        sent[i].kind := PLAIN;
        undefine sent[i].way;
        undefine sent[i].frame;
        undefine sent[i].epoch;
      end;
      sent[i].sendable := true;
    end;
  end;
  waiting := false;
  window := false;
end;

-- A header carries the far end's committed epoch back
rule "apply far epoch"
  commit != committed
==>
begin
  commit_to(commit);
end;

invariant "pending installs and permissions within the table"
  pending_count() + permits() <= DEPTH;

invariant "outstanding epochs within the epoch field"
  open_epoch != committed
  & epoch_diff(open_epoch, committed) + permits() <= EPOCH_MOD - 1;
