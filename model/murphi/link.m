-- Link protocol between two ports

const
  -- sizes
  SEQ_MOD: 5;
  WINDOW: 2;
  CHANNEL: 2;
  EPOCH_MOD: 4;
  ENTRIES: 2;
  FRAMES: 2;
  WORDS: 2;
  REVERSE_WORDS: 1;
  QUEUE: 1;

  -- faults allowed in one run
  RESETS: 1;
  ERRORS: 1;

  -- idle flits enter only a wire with fewer flits than this
  IDLE_DEPTH: 1;

  -- check the liveness property (slow, so some runs leave it out)
  PROGRESS: false;

  -- An active port never sees an ack or epoch outside its window, nor an
  -- echo change without a NAK. Turn off to ignore them, as the hardware does.
  STRICT_HEADERS: true;

  -- protocol rules, each at its checked value
  ECHO_WAIT: true;
  HEADER_FROM_DROPPED: true;
  COMMIT_BEFORE_ROLLBACK: true;
  CLEAR_REPLAYED_INSTALL: true;
  VOID_PARTIAL_INSTALL: true;
  RESERVE_STORE: true;
  INIT_HOLDOFF: true;
  RESTART_OPEN_EPOCH: 1;

type
  Side: 0..1;
  Seq: 0..SEQ_MOD-1;
  Held: 0..WINDOW;
  Epoch: 0..EPOCH_MOD-1;
  Entry: 0..ENTRIES-1;
  Frame: 0..FRAMES;
  WordId: 0..WORDS-1;
  WordCount: 0..WORDS;

  WordKind: enum { PLAIN, INSTALL, COMPRESSED };

  -- frame of a compressed word is the one the sender meant, for checking
  Word: record
    id: WordId;
    kind: WordKind;
    entry: Entry;
    frame: Frame;
    epoch: Epoch;
  end;

  -- every word starts in one data flit and ends in the next
  Payload: record
    tail: boolean;
    head: boolean;
    word: Word;
  end;

  FlitKind: enum { IDLE, DATA, INIT };
  InitType: enum { REQUEST, ACKNOWLEDGE, CONFIRM };

  Flit: record
    kind: FlitKind;
    seq: Seq;
    ack: Seq;
    epoch: Epoch;
    phase: boolean;
    echo: boolean;
    init: InitType;
    data: Payload;
  end;

  Wire: record
    count: 0..CHANNEL;
    flit: array [0..CHANNEL-1] of Flit;
  end;

  LinkState: enum { HOLD, INIT_WAIT, INIT_SEEN, ACTIVE };
  TxMode: enum { NORMAL, FLUSH, REPLAY };

  Port: record
    -- link control
    link: LinkState;
    sent_ack: boolean;
    far_seen: boolean;
    confirm: boolean;

    -- transmitter
    next_seq: Seq;
    last_ack: Seq;
    held: Held;
    store: array [0..WINDOW-1] of Payload;
    mode: TxMode;
    replay: Held;
    nak_phase: boolean;
    echo: boolean;
    source: WordCount;
    pipe: boolean;
    pipe_id: WordId;
    open: boolean;
    dict: array [Entry] of Frame;
    pending: array [Entry] of boolean;
    pending_epoch: array [Entry] of Epoch;
    committed: Epoch;
    open_epoch: Epoch;

    -- receiver
    expect: Seq;
    phase: boolean;
    far_echo: boolean;
    commit: Epoch;
    copy: array [Entry] of Frame;
    partial: boolean;
    part: Word;
    queue: 0..QUEUE;
  end;

var
  port: array [Side] of Port;
  wire: array [Side] of Wire;
  resets_left: 0..RESETS;
  errors_left: 0..ERRORS;

  -- checking state, not hardware
  next_id: array [Side] of WordCount;
  gap: array [Side] of boolean;

function other(e: Side): Side;
begin
  return 1 - e;
end;

function seq_add(a: Seq; b: 0..SEQ_MOD): Seq;
begin
  return (a + b) % SEQ_MOD;
end;

function seq_diff(a: Seq; b: Seq): 0..SEQ_MOD-1;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function epoch_diff(a: Epoch; b: Epoch): 0..EPOCH_MOD-1;
begin
  return (a + EPOCH_MOD - b) % EPOCH_MOD;
end;

-- Port 0 sends dictionary traffic, port 1 plain words
function word_limit(e: Side): WordCount;
begin
  if e = 0 then
    return WORDS;
  else
    return REVERSE_WORDS;
  end;
end;

function busy(e: Side): boolean;
begin
  return port[e].open | port[e].pipe;
end;

procedure push(s: Side; f: Flit);
begin
  assert wire[s].count < CHANNEL "wire overflow";
  wire[s].flit[wire[s].count] := f;
  wire[s].count := wire[s].count + 1;
end;

procedure pop(s: Side);
begin
  for i: 0..CHANNEL-1 do
    if i + 1 < CHANNEL then
      wire[s].flit[i] := wire[s].flit[i + 1];
    end;
  end;
  undefine wire[s].flit[CHANNEL - 1];
  wire[s].count := wire[s].count - 1;
end;

-- Build a header at send time
procedure stamp(s: Side; kind: FlitKind; var f: Flit);
begin
  undefine f;
  f.kind := kind;
  f.ack := seq_add(port[s].expect, SEQ_MOD - 1);
  f.epoch := port[s].commit;
  f.phase := port[s].phase;
  f.echo := port[s].echo;
end;

procedure restart(e: Side; link: LinkState);
begin
  -- link control
  port[e].link := link;
  port[e].sent_ack := false;
  port[e].far_seen := false;
  port[e].confirm := false;

  -- transmitter, replay store, packer and rows
  port[e].next_seq := 0;
  port[e].last_ack := SEQ_MOD - 1;
  port[e].held := 0;
  undefine port[e].store;
  port[e].mode := NORMAL;
  port[e].replay := 0;
  undefine port[e].nak_phase;
  port[e].echo := false;
  port[e].pipe := false;
  undefine port[e].pipe_id;
  port[e].open := false;
  for x: Entry do
    port[e].dict[x] := 0;
    port[e].pending[x] := false;
  end;
  undefine port[e].pending_epoch;
  port[e].committed := 0;
  port[e].open_epoch := RESTART_OPEN_EPOCH;

  -- receiver
  port[e].expect := 0;
  port[e].phase := false;
  port[e].far_echo := false;
  port[e].commit := 0;
  port[e].partial := false;
  undefine port[e].part;

  -- The copy SRAM keeps its contents through a restart. Clear it here so
  -- that any reference to an entry installed before the restart is caught.
  for x: Entry do
    port[e].copy[x] := 0;
  end;

  -- words may be lost across a restart
  gap[0] := true;
  gap[1] := true;
end;

procedure check_active(e: Side);
begin
  if port[e].link = INIT_SEEN then
    if port[e].sent_ack & port[e].far_seen then
      port[e].link := ACTIVE;
      undefine port[e].sent_ack;
      undefine port[e].far_seen;
    end;
  end;
end;

-- Commit every pending install up to epoch c
procedure commit_to(e: Side; c: Epoch);
var
  span: 0..EPOCH_MOD-1;
begin
  span := epoch_diff(c, port[e].committed);
  for x: Entry do
    if port[e].pending[x] then
      if epoch_diff(port[e].pending_epoch[x], port[e].committed) <= span then
        port[e].pending[x] := false;
        undefine port[e].pending_epoch[x];
      end;
    end;
  end;
  port[e].committed := c;
end;

-- Commit when the epoch lies in T + 1 to O - 1
procedure apply_epoch(e: Side; c: Epoch; strict: boolean);
var
  span: 0..EPOCH_MOD-1;
begin
  span := epoch_diff(c, port[e].committed);
  if span >= 1 & span < epoch_diff(port[e].open_epoch, port[e].committed) then
    commit_to(e, c);
  else
    assert !strict | span = 0 "epoch outside the window of open installs";
  end;
end;

-- Invalidate is immediate here; its timing is in the pipeline model
procedure roll_back(e: Side);
begin
  for x: Entry do
    if port[e].pending[x] then
      port[e].dict[x] := 0;
      port[e].pending[x] := false;
      undefine port[e].pending_epoch[x];
    end;
  end;
  port[e].open_epoch := (port[e].committed + 1) % EPOCH_MOD;
end;

procedure start_replay(e: Side);
begin
  port[e].echo := port[e].nak_phase;
  undefine port[e].nak_phase;
  port[e].replay := 0;
  if port[e].held = 0 then
    port[e].mode := NORMAL;
  else
    port[e].mode := REPLAY;
  end;
end;

-- Take the ack, epoch and NAK phase of a good data or idle header
procedure take_header(e: Side; f: Flit);
var
  step: 0..SEQ_MOD-1;
  strict: boolean;
begin
  strict := STRICT_HEADERS & f.kind != INIT;

  -- release acknowledged flits
  step := seq_diff(f.ack, port[e].last_ack);
  if step > port[e].held then
    assert !strict "ack outside the window of held flits";
    step := 0;
  end;
  if step > 0 then
    for i: 0..WINDOW-1 do
      if i + step < WINDOW then
        port[e].store[i] := port[e].store[i + step];
      else
        undefine port[e].store[i];
      end;
    end;
    port[e].held := port[e].held - step;
    port[e].last_ack := f.ack;
    if port[e].replay > step then
      port[e].replay := port[e].replay - step;
    else
      port[e].replay := 0;
    end;
    if port[e].mode = REPLAY & port[e].replay >= port[e].held then
      port[e].mode := NORMAL;
      port[e].replay := 0;
    end;
  end;

  -- commit, then act on a new NAK
  if port[e].mode = FLUSH then
    assert !strict | f.phase = port[e].nak_phase "NAK phase changed during flush";
    apply_epoch(e, f.epoch, strict);
  elsif f.phase = port[e].echo then
    apply_epoch(e, f.epoch, strict);
  else
    if COMMIT_BEFORE_ROLLBACK then
      apply_epoch(e, f.epoch, strict);
      roll_back(e);
    else
      roll_back(e);
      if epoch_diff(f.epoch, port[e].committed) = 0 then
        apply_epoch(e, f.epoch, strict);
      end;
    end;
    port[e].nak_phase := f.phase;
    port[e].mode := FLUSH;
    if !busy(e) then
      start_replay(e);
    end;
  end;
end;

-- Start a new NAK and rewind
procedure nak(r: Side);
begin
  port[r].phase := !port[r].phase;
  if VOID_PARTIAL_INSTALL & port[r].partial then
    if port[r].part.kind = INSTALL then
      port[r].part.kind := PLAIN;
      undefine port[r].part.entry;
      undefine port[r].part.frame;
      undefine port[r].part.epoch;
    end;
  end;
end;

-- Deliver a completed word
procedure complete(r: Side; w: Word);
begin
  if gap[r] then
    assert w.id >= next_id[r] "word delivered twice or out of order";
  else
    assert w.id = next_id[r] "word lost, delivered twice or out of order";
  end;
  next_id[r] := w.id + 1;
  gap[r] := false;

  switch w.kind
  case COMPRESSED:
    assert port[r].copy[w.entry] = w.frame "compressed word restored with a wrong frame";
  case INSTALL:
    if w.epoch = (port[r].commit + 1) % EPOCH_MOD then
      port[r].copy[w.entry] := w.frame;
      port[r].commit := w.epoch;
    end;
  else
  end;
  port[r].queue := port[r].queue + 1;
end;

procedure accept(r: Side; f: Flit);
begin
  port[r].expect := seq_add(port[r].expect, 1);
  if f.data.tail then
    assert port[r].partial "word tail without its header";
    complete(r, port[r].part);
    port[r].partial := false;
    undefine port[r].part;
  end;
  if f.data.head then
    assert !port[r].partial "word header while a word is open";
    port[r].partial := true;
    port[r].part := f.data.word;
  end;
end;

procedure take_init(r: Side; t: InitType);
begin
  switch port[r].link
  case INIT_WAIT:
    port[r].link := INIT_SEEN;
    if t != REQUEST then
      port[r].far_seen := true;
    end;
  case INIT_SEEN:
    if t != REQUEST then
      port[r].far_seen := true;
    end;
  case ACTIVE:
    if t = REQUEST then
      restart(r, INIT_SEEN);
    elsif t = ACKNOWLEDGE then
      port[r].confirm := true;
    end;
  else
  end;
  check_active(r);
end;

-- Receive a flit with a good CRC
procedure receive(r: Side; f: Flit);
var
  waiting: boolean;
  taken: boolean;
begin
  if port[r].link = HOLD then
    return;
  end;

  -- init flits are header sources too
  if f.kind = INIT then
    take_init(r, f.init);
    take_header(r, f);
    port[r].far_echo := f.echo;
    return;
  end;

  if port[r].link != ACTIVE then
    return;
  end;

  -- wait for the echo of the last NAK
  waiting := ECHO_WAIT & f.echo != port[r].phase;
  if waiting & STRICT_HEADERS then
    assert port[r].far_echo != port[r].phase "echo changed without a NAK";
  end;
  port[r].far_echo := f.echo;

  -- accept in order, with a queue entry for a word that ends here
  taken := !waiting & f.seq = port[r].expect;
  if f.kind = DATA & f.data.tail & port[r].queue = QUEUE then
    taken := false;
  end;
  if HEADER_FROM_DROPPED | taken then
    take_header(r, f);
  end;

  if waiting then
    return;
  end;
  if taken then
    if f.kind = DATA then
      accept(r, f);
    end;
  else
    nak(r);
  end;
end;

-- Outcomes of the lookup and compress stage for the word at the packer
function word_ok(s: Side; k: WordKind; x: Entry; fr: 1..FRAMES): boolean;
begin
  if !port[s].pipe | k = PLAIN | s != 0 then
    return k = PLAIN & x = 0 & fr = 1;
  end;
  if k = COMPRESSED then
    return fr = 1 & port[s].dict[x] != 0 & !port[s].pending[x];
  end;
  if port[s].mode != NORMAL then
    return false;
  end;
  if epoch_diff(port[s].open_epoch, port[s].committed) >= EPOCH_MOD - 1 then
    return false;
  end;
  for y: Entry do
    if port[s].dict[y] = fr then
      return false;
    end;
  end;
  return true;
end;

startstate
begin
  undefine port;
  undefine wire;
  for e: Side do
    wire[e].count := 0;
    restart(e, INIT_WAIT);
    port[e].source := 0;
    port[e].queue := 0;
    next_id[e] := 0;
    gap[e] := false;
  end;
  resets_left := RESETS;
  errors_left := ERRORS;
end;

ruleset s: Side do

  rule "send init flit"
    port[s].link != ACTIVE & wire[s].count < CHANNEL
  ==>
  var
    f: Flit;
  begin
    stamp(s, INIT, f);
    f.seq := port[s].next_seq;
    if port[s].link = HOLD | port[s].link = INIT_WAIT then
      f.init := REQUEST;
    else
      f.init := ACKNOWLEDGE;
      port[s].sent_ack := true;
    end;
    push(s, f);
    check_active(s);
  end;

  rule "send confirm"
    port[s].link = ACTIVE & port[s].confirm & wire[s].count < CHANNEL
  ==>
  var
    f: Flit;
  begin
    stamp(s, INIT, f);
    f.seq := port[s].next_seq;
    f.init := CONFIRM;
    push(s, f);
    port[s].confirm := false;
  end;

  rule "send replayed flit"
    port[s].link = ACTIVE & !port[s].confirm & wire[s].count < CHANNEL
    & port[s].mode = REPLAY
  ==>
  var
    f: Flit;
  begin
    stamp(s, DATA, f);
    f.seq := seq_add(port[s].last_ack, 1 + port[s].replay);
    f.data := port[s].store[port[s].replay];
    if CLEAR_REPLAYED_INSTALL & f.data.head then
      if f.data.word.kind = INSTALL then
        f.data.word.kind := PLAIN;
        undefine f.data.word.entry;
        undefine f.data.word.frame;
        undefine f.data.word.epoch;
      end;
    end;
    push(s, f);
    port[s].replay := port[s].replay + 1;
    if port[s].replay = port[s].held then
      port[s].mode := NORMAL;
      port[s].replay := 0;
    end;
  end;

  rule "send idle flit"
    port[s].link = ACTIVE & !port[s].confirm & wire[s].count < IDLE_DEPTH
    & port[s].mode != REPLAY & !(busy(s) & port[s].held < WINDOW)
  ==>
  var
    f: Flit;
  begin
    stamp(s, IDLE, f);
    f.seq := port[s].next_seq;
    push(s, f);
  end;

  ruleset k: WordKind; x: Entry; fr: 1..FRAMES do
    rule "send data flit"
      port[s].link = ACTIVE & !port[s].confirm & wire[s].count < CHANNEL
      & port[s].mode != REPLAY & busy(s) & port[s].held < WINDOW
      & word_ok(s, k, x, fr)
    ==>
    var
      f: Flit;
    begin
      stamp(s, DATA, f);
      f.seq := port[s].next_seq;
      f.data.tail := port[s].open;
      f.data.head := port[s].pipe;
      if port[s].pipe then
        f.data.word.id := port[s].pipe_id;
        f.data.word.kind := k;
        switch k
        case COMPRESSED:
          f.data.word.entry := x;
          f.data.word.frame := port[s].dict[x];
        case INSTALL:
          f.data.word.entry := x;
          f.data.word.frame := fr;
          f.data.word.epoch := port[s].open_epoch;
          port[s].dict[x] := fr;
          port[s].pending[x] := true;
          port[s].pending_epoch[x] := port[s].open_epoch;
          port[s].open_epoch := (port[s].open_epoch + 1) % EPOCH_MOD;
        else
        end;
        port[s].pipe := false;
        undefine port[s].pipe_id;
        port[s].open := true;
      else
        port[s].open := false;
      end;
      port[s].store[port[s].held] := f.data;
      port[s].held := port[s].held + 1;
      port[s].next_seq := seq_add(port[s].next_seq, 1);
      push(s, f);
      if port[s].mode = FLUSH & !busy(s) then
        start_replay(s);
      end;
    end;
  end;

  -- A new word needs two flits of store room, enough for the flush at a NAK
  rule "accept network word"
    port[s].link = ACTIVE & port[s].mode = NORMAL & !port[s].pipe
    & port[s].source < word_limit(s)
    & (RESERVE_STORE -> port[s].held + 2 <= WINDOW)
    & (!RESERVE_STORE -> port[s].held < WINDOW)
  ==>
  begin
    port[s].pipe := true;
    port[s].pipe_id := port[s].source;
    port[s].source := port[s].source + 1;
  end;

  rule "drain receive queue"
    port[s].queue > 0
  ==>
  begin
    port[s].queue := port[s].queue - 1;
  end;

  rule "receive good flit"
    wire[other(s)].count > 0
  ==>
  var
    f: Flit;
  begin
    f := wire[other(s)].flit[0];
    pop(other(s));
    receive(s, f);
  end;

  rule "receive CRC error"
    wire[other(s)].count > 0 & errors_left > 0
  ==>
  begin
    errors_left := errors_left - 1;
    pop(other(s));
    if port[s].link = ACTIVE & (!ECHO_WAIT | port[s].far_echo = port[s].phase) then
      nak(s);
    end;
  end;

  rule "lose flit"
    wire[other(s)].count > 0 & errors_left > 0
  ==>
  begin
    errors_left := errors_left - 1;
    pop(other(s));
  end;

  rule "reset port"
    resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    if INIT_HOLDOFF then
      restart(s, HOLD);
    else
      restart(s, INIT_WAIT);
    end;
    port[s].queue := 0;
  end;

  -- The hold-off lasts a link round trip: every flit sent before the reset
  -- has arrived, and so has every confirm or acknowledge that the far end
  -- owed for one.
  rule "end hold-off"
    port[s].link = HOLD & wire[s].count = 0 & wire[other(s)].count = 0
    & !port[other(s)].confirm
    & !(port[other(s)].link = INIT_SEEN & port[other(s)].far_seen)
  ==>
  begin
    port[s].link := INIT_WAIT;
  end;

end;

-- Ownership of every entry the sender may reference compressed
ruleset s: Side; x: Entry do
  invariant "receiver holds every entry the sender may reference"
    (port[s].link = ACTIVE & port[other(s)].link = ACTIVE
     & port[s].dict[x] != 0 & !port[s].pending[x])
    -> port[other(s)].copy[x] = port[s].dict[x];
end;

ruleset e: Side; x: Entry do
  invariant "pending installs inside the epoch window"
    port[e].pending[x]
    -> (epoch_diff(port[e].pending_epoch[x], port[e].committed) >= 1
        & epoch_diff(port[e].pending_epoch[x], port[e].committed)
          < epoch_diff(port[e].open_epoch, port[e].committed));
end;

liveness "every word delivered and acknowledged"
  !PROGRESS
  | forall e: Side do
      port[e].link = ACTIVE & port[e].mode = NORMAL
      & port[e].source = word_limit(e) & !port[e].pipe & !port[e].open
      & port[e].held = 0 & port[e].queue = 0
    endforall;
