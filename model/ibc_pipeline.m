-- IBC issue, write and bank pipeline

const
  TILES: 2;
  WB_DEPTH: 2;
  OUT_QUEUE: 2;
  SKID: 2;
  WRITE_SKID: 2;
  MAX_REQUESTS: 4;
  MAX_WRITES: 2;
  MAX_WRITES_TOTAL: 2;
  KINDS: 9;

  -- design and decoder alternatives, flipped by the self-test
  DECODER_RULE: true;
  CLAIM_MASK: true;
  CLEAR_WINS: true;
  CLEAR_ON_LEAVE: true;
  REGION_CLEARS_PENDING: true;
  OLDER_WRITES_FIRST: true;
  CLAIM_AFTER_CHECK: true;
  REGION_AFTER_CHECK: true;
  COMMAND_MID_SPINE: true;
  CREDIT_ON_DRAIN: true;
  FORWARDING: true;
  INVALID_WINDOW_CREDIT: true;
  INVALID_WINDOW_READS: true;

type
  -- tile 0 is (16, 0) in bank 0 of column 0, tile 1 is (15, 0) in bank 3 of column 3
  Tile: 0..TILES-1;
  WriteChoice: 0..TILES;
  Version: 0..MAX_WRITES;
  Sequence: 0..MAX_REQUESTS-1;
  Count: 0..MAX_REQUESTS;
  Kind: 0..KINDS;
  TileSet: array[Tile] of boolean;

  Operation: enum { Fetch, Claim, Region };

  Request: record
    op: Operation;
    sequence: Sequence;
    two_windows: boolean;
    tiles: TileSet;
    second_tiles: TileSet;
    mask: TileSet;
    older: 0..WRITE_SKID;
    older_hits: array[0..WRITE_SKID-1] of boolean;
    set: boolean;
  end;

  Window: record
    valid: boolean;
    sequence: Sequence;
    second: boolean;
    last: boolean;
    tiles: TileSet;
    invalid: boolean;
  end;

  Sample: record
    window: Window;
    data: array[Tile] of Version;
  end;

  WriteEntry: record
    valid: boolean;
    tile: Tile;
    version: Version;
  end;

  Command: record
    valid: boolean;
    sequence: Sequence;
  end;

  BankData: record
    valid: boolean;
    sequence: Sequence;
    data: Version;
  end;

  FetchRecord: record
    tiles: TileSet;
    first_done: boolean;
    invalid: array[boolean] of boolean;
    oldest: array[Tile] of Version;
    newest: array[Tile] of Version;
  end;

var
  -- request skid and front end
  skid: array[0..SKID-1] of Request;
  skid_count: 0..SKID;
  req_ready: boolean;
  split: boolean;
  front_window: Window;
  front_op_valid: boolean;
  front_op: Request;

  -- tracker
  pending: TileSet;
  region_valid: TileSet;
  credits: 0..OUT_QUEUE;
  issue: Window;

  -- write distributor
  write_skid: array[0..WRITE_SKID-1] of WriteEntry;
  write_count: 0..WRITE_SKID;
  wr_ready: boolean;
  wb_credits: array[Tile] of 0..WB_DEPTH;
  write_bus: WriteEntry;

  -- mid-spine registers toward the east bank
  mid_command: Command;
  mid_write: WriteEntry;

  -- banks
  port_write: array[Tile] of WriteEntry;
  command: array[Tile] of Command;
  read: array[Tile] of BankData;
  tile_out: array[Tile] of BankData;
  buffer: array[Tile] of array[0..WB_DEPTH-1] of Version;
  buffer_count: array[Tile] of 0..WB_DEPTH;
  sram: array[Tile] of Version;
  wb_credit: array[Tile] of boolean;

  -- crossbar and output queue
  stage4: Window;
  stage5: Window;
  stage6: Window;
  sample: Sample;
  queue: array[0..OUT_QUEUE-1] of Sample;
  queue_count: 0..OUT_QUEUE;
  out_credit: boolean;

  -- decoder view in request order
  sent: Count;
  written: array[Tile] of Version;
  owed: TileSet;
  claim_sequence: array[Tile] of Sequence;
  answered: array[Tile] of Version;
  valid_view: TileSet;
  fetches: array[Sequence] of FetchRecord;

-- Request kinds on the port. FETCH 1 reads tile 0, 2 reads tile 1, 3 reads
-- both, 4 is two windows reading tile 1 then tile 0, and 5 is two windows
-- reading both then tile 0. CLAIM 6 and 7 and REGION clear 8 and 9 cover
-- tile 0 and tile 1.

function KindOp(kind: Kind): Operation;
begin
  if kind <= 5 then
    return Fetch;
  elsif kind <= 7 then
    return Claim;
  else
    return Region;
  end;
end;

-- A CLAIM waits only for older writes of its own tiles, which may answer an
-- earlier CLAIM of the tile.
function ClaimWaits(request: Request): boolean;
begin
  return request.op = Claim & OLDER_WRITES_FIRST
       & exists i: 0..WRITE_SKID-1 do request.older_hits[i] end;
end;

procedure ShiftOlder(var request: Request);
begin
  for i: 0..WRITE_SKID-2 do
    request.older_hits[i] := request.older_hits[i+1];
  end;
  request.older_hits[WRITE_SKID-1] := false;
end;

function MakeRequest(kind: Kind): Request;
var
  request: Request;
begin
  undefine request;
  request.op := KindOp(kind);
  request.sequence := sent;
  for t: Tile do
    request.tiles[t] := false;
  end;
  switch kind
  case 1:
    request.tiles[0] := true;
  case 2:
    request.tiles[1] := true;
  case 3:
    request.tiles[0] := true;
    request.tiles[1] := true;
  case 4:
    request.tiles[1] := true;
  case 5:
    request.tiles[0] := true;
    request.tiles[1] := true;
  case 6, 8:
    request.tiles[0] := true;
  case 7, 9:
    request.tiles[1] := true;
  end;
  if request.op = Fetch then
    request.two_windows := kind >= 4;
    if request.two_windows then
      request.second_tiles[0] := true;
      request.second_tiles[1] := false;
    end;
  end;
  if request.op = Claim then
    for t: Tile do
      request.mask[t] := false;
    end;
  end;
  if request.op = Region then
    request.set := false;
  end;
  return request;
end;

function ClaimCovers(kind: Kind; t: Tile): boolean;
var
  request: Request;
begin
  if kind = 0 then
    return false;
  end;
  request := MakeRequest(kind);
  return request.op = Claim & request.tiles[t];
end;

function Covers(request: Request; t: Tile): boolean;
begin
  return request.tiles[t] | (request.op = Fetch & request.two_windows & request.second_tiles[t]);
end;

-- A write of an owed tile may not pass a FETCH that was sent ahead of the
-- CLAIM and reads the tile, because that FETCH could return the new samples.
function WriteAllowed(t: Tile): boolean;
begin
  if !owed[t] | !DECODER_RULE then
    return true;
  end;
  return forall s: Sequence do
    (s < claim_sequence[t] & !isundefined(fetches[s].first_done)) -> !fetches[s].tiles[t]
  end;
end;

-- A REGION clear may not abandon a claimed tile that a FETCH sent after the
-- CLAIM still waits for, because the clear queues behind that FETCH.
function ClearAllowed(t: Tile): boolean;
begin
  return !owed[t]
       | forall s: Sequence do
           (s > claim_sequence[t] & !isundefined(fetches[s].first_done)) -> !fetches[s].tiles[t]
         end;
end;

function KindAllowed(kind: Kind): boolean;
var
  request: Request;
begin
  if kind = 0 then
    return true;
  end;
  if !req_ready | sent = MAX_REQUESTS then
    return false;
  end;
  request := MakeRequest(kind);
  return (request.op = Region -> forall t: Tile do request.tiles[t] -> ClearAllowed(t) end);
end;

-- Keep enough writes in hand for every owed tile, counting this cycle.
function BudgetHolds(kind: Kind; choice: WriteChoice): boolean;
var
  request: Request;
  total: 0..2 * MAX_WRITES_TOTAL;
  owes: boolean;
begin
  total := written[0] + written[1];
  if choice != TILES then
    if written[choice] = MAX_WRITES then
      return false;
    end;
    total := total + 1;
  end;
  if kind != 0 then
    request := MakeRequest(kind);
  end;
  for t: Tile do
    owes := owed[t] & t != choice;
    if kind != 0 then
      if request.op = Claim & request.tiles[t] then
        owes := true;
      end;
    end;
    if owes then
      if written[t] + (t = choice ? 1 : 0) = MAX_WRITES then
        return false;
      end;
      total := total + 1;
    end;
  end;
  return total <= MAX_WRITES_TOTAL;
end;

function Quiet(): boolean;
begin
  return skid_count = 0 & !front_window.valid & !front_op_valid & !issue.valid
       & !stage4.valid & !stage5.valid & !stage6.valid & !sample.window.valid
       & queue_count = 0 & !out_credit & write_count = 0 & !write_bus.valid
       & !mid_command.valid & !mid_write.valid
       & forall t: Tile do
           !port_write[t].valid & !command[t].valid & !read[t].valid
           & buffer_count[t] = 0 & !wb_credit[t]
         end;
end;

-- Decoder view of a new request

procedure RecordRequest(request: Request);
var
  expected: FetchRecord;
begin
  switch request.op
  case Fetch:
    for t: Tile do
      expected.tiles[t] := Covers(request, t);
      if owed[t] then
        expected.oldest[t] := written[t] + 1;
      else
        expected.oldest[t] := answered[t];
      end;
      expected.newest[t] := MAX_WRITES;
    end;
    expected.first_done := false;
    expected.invalid[false] := exists t: Tile do request.tiles[t] & !valid_view[t] end;
    if request.two_windows then
      expected.invalid[true] := exists t: Tile do request.second_tiles[t] & !valid_view[t] end;
    else
      undefine expected.invalid[true];
    end;
    fetches[request.sequence] := expected;
  case Claim:
    for t: Tile do
      if request.tiles[t] & !owed[t] then
        owed[t] := true;
        claim_sequence[t] := request.sequence;
      end;
    end;
  case Region:
    -- Drop the claim and the floor of a cleared region. A write accepted
    -- before the clear may still be in flight, so later fetches may see it.
    for t: Tile do
      if request.tiles[t] then
        valid_view[t] := request.set;
        if !request.set then
          owed[t] := false;
          undefine claim_sequence[t];
          answered[t] := 0;
        end;
      end;
    end;
  end;
  sent := sent + 1;
end;

-- Decoder view of a new write

procedure RecordWrite(t: Tile);
begin
  written[t] := written[t] + 1;
  if owed[t] then
    for s: Sequence do
      if s < claim_sequence[t] & !isundefined(fetches[s].first_done) then
        if fetches[s].tiles[t] & fetches[s].newest[t] >= written[t] then
          fetches[s].newest[t] := written[t] - 1;
        end;
      end;
    end;
    answered[t] := written[t];
    owed[t] := false;
    undefine claim_sequence[t];
  end;
end;

-- Check a window as it leaves on the sample port

procedure Deliver(entry: Sample);
var
  window: Window;
begin
  window := entry.window;
  assert forall s: Sequence do s < window.sequence -> isundefined(fetches[s].first_done) end
       & window.second = fetches[window.sequence].first_done
    "window out of order";
  assert window.invalid = fetches[window.sequence].invalid[window.second] "error flag out of request order";
  if !window.invalid then
    for t: Tile do
      if window.tiles[t] then
        assert entry.data[t] >= fetches[window.sequence].oldest[t] "fetch returned data older than a claimed write";
        assert entry.data[t] <= fetches[window.sequence].newest[t] "fetch returned a write of a later claim";
      end;
    end;
  end;
  if window.last then
    undefine fetches[window.sequence];
  else
    fetches[window.sequence].first_done := true;
  end;
end;

-- One clock cycle

procedure Clock(kind: Kind; choice: WriteChoice; ready: boolean);
var
  deliver: boolean;
  leaving: boolean;
  leave: WriteEntry;
  issuing: boolean;
  applying: boolean;
  hold: boolean;
  invalid: boolean;
  front_free: boolean;
  scoreboard: TileSet;
  regions: TileSet;
  claim_set: TileSet;
  cleared: TileSet;
  drained: boolean;
  pulse: array[Tile] of boolean;
  head: Request;
  window: Window;
  request: Request;
begin
  -- decide the sample transfer
  deliver := ready & queue_count > 0;

  -- decide whether the oldest write leaves
  leaving := write_count > 0;
  if leaving then
    leaving := wb_credits[write_skid[0].tile] > 0;
  end;
  leave := write_skid[0];

  -- decide the issue of the front window and the attached request
  for t: Tile do
    claim_set[t] := false;
    cleared[t] := false;
  end;
  if front_op_valid & front_op.op = Claim then
    for t: Tile do
      claim_set[t] := front_op.tiles[t] & !front_op.mask[t];
    end;
  end;
  scoreboard := pending;
  regions := region_valid;
  if front_op_valid & front_op.op = Claim & !CLAIM_AFTER_CHECK then
    for t: Tile do
      scoreboard[t] := scoreboard[t] | claim_set[t];
    end;
  end;
  if front_op_valid & front_op.op = Region & !REGION_AFTER_CHECK then
    for t: Tile do
      if front_op.tiles[t] then
        regions[t] := front_op.set;
      end;
    end;
  end;
  issuing := false;
  applying := false;
  invalid := false;
  if front_window.valid then
    invalid := exists t: Tile do front_window.tiles[t] & !regions[t] end;
    hold := !invalid & exists t: Tile do front_window.tiles[t] & scoreboard[t] end;
    if credits = 0 & (!invalid | INVALID_WINDOW_CREDIT) then
      hold := true;
    end;
    issuing := !hold;
    applying := issuing & front_op_valid & !ClaimWaits(front_op);
  elsif front_op_valid then
    applying := !ClaimWaits(front_op);
  end;
  front_free := (!front_window.valid & !front_op_valid) | (issuing & (!front_op_valid | applying))
              | (applying & !front_window.valid);

  -- return the oldest window
  if deliver then
    Deliver(queue[0]);
    for i: 0..OUT_QUEUE-2 do
      queue[i] := queue[i+1];
    end;
    undefine queue[OUT_QUEUE-1];
    queue_count := queue_count - 1;
  end;

  -- merge the east column into the output queue
  if sample.window.valid then
    if sample.window.tiles[1] then
      assert !isundefined(tile_out[1].sequence) & tile_out[1].sequence = sample.window.sequence
        "tile missed its slot on the sample bus";
      sample.data[1] := tile_out[1].data;
    end;
    queue[queue_count] := sample;
    queue_count := queue_count + 1;
  end;
  if issuing & invalid & !INVALID_WINDOW_READS then
    undefine queue[queue_count];
    queue[queue_count].window := front_window;
    queue[queue_count].window.invalid := true;
    queue_count := queue_count + 1;
  end;

  -- merge the west column into the mid-spine sample register
  undefine sample;
  sample.window.valid := false;
  if stage6.valid then
    sample.window := stage6;
    if stage6.tiles[0] then
      assert !isundefined(tile_out[0].sequence) & tile_out[0].sequence = stage6.sequence
        "tile missed its slot on the sample bus";
      sample.data[0] := tile_out[0].data;
    end;
  end;
  stage6 := stage5;
  stage5 := stage4;
  stage4 := issue;

  -- banks
  for b: Tile do
    -- load the output register from the read stage
    if read[b].valid then
      tile_out[b] := read[b];
    else
      undefine tile_out[b];
    end;

    -- read with forwarding, or drain the oldest entry
    drained := false;
    undefine read[b];
    read[b].valid := false;
    if command[b].valid then
      read[b].valid := true;
      read[b].sequence := command[b].sequence;
      if buffer_count[b] > 0 & FORWARDING then
        read[b].data := buffer[b][buffer_count[b]-1];
      else
        read[b].data := sram[b];
      end;
    elsif buffer_count[b] > 0 then
      sram[b] := buffer[b][0];
      for i: 0..WB_DEPTH-1 do
        if i + 1 < buffer_count[b] then
          buffer[b][i] := buffer[b][i+1];
        else
          undefine buffer[b][i];
        end;
      end;
      buffer_count[b] := buffer_count[b] - 1;
      drained := true;
    end;

    -- enter the write from the port register
    if port_write[b].valid then
      buffer[b][buffer_count[b]] := port_write[b].version;
      buffer_count[b] := buffer_count[b] + 1;
    end;

    if CREDIT_ON_DRAIN then
      pulse[b] := drained;
    else
      pulse[b] := port_write[b].valid;
    end;
  end;

  -- commands and writes toward the banks
  undefine command[0];
  command[0].valid := issue.valid & issue.tiles[0];
  if command[0].valid then
    command[0].sequence := issue.sequence;
  end;
  undefine command[1];
  if COMMAND_MID_SPINE then
    command[1] := mid_command;
  else
    command[1].valid := issue.valid & issue.tiles[1];
    if command[1].valid then
      command[1].sequence := issue.sequence;
    end;
  end;
  undefine mid_command;
  mid_command.valid := issue.valid & issue.tiles[1];
  if mid_command.valid then
    mid_command.sequence := issue.sequence;
  end;

  undefine port_write[0];
  port_write[0].valid := false;
  if write_bus.valid & write_bus.tile = 0 then
    port_write[0] := write_bus;
  end;
  port_write[1] := mid_write;
  undefine mid_write;
  mid_write.valid := false;
  if write_bus.valid & write_bus.tile = 1 then
    mid_write := write_bus;
  end;
  undefine write_bus;
  write_bus.valid := false;
  if leaving then
    write_bus := leave;
  end;

  -- credits
  for b: Tile do
    if wb_credit[b] then
      wb_credits[b] := wb_credits[b] + 1;
    end;
    if leaving & leave.tile = b then
      wb_credits[b] := wb_credits[b] - 1;
    end;
    wb_credit[b] := pulse[b];
  end;
  if out_credit then
    credits := credits + 1;
  end;
  if issuing & (!invalid | INVALID_WINDOW_CREDIT) then
    credits := credits - 1;
  end;
  out_credit := deliver;

  -- scoreboard and region bits
  if applying & front_op.op = Region then
    for t: Tile do
      if front_op.tiles[t] then
        region_valid[t] := front_op.set;
        if !front_op.set & REGION_CLEARS_PENDING then
          cleared[t] := true;
        end;
      end;
    end;
  end;
  if leaving & CLEAR_ON_LEAVE then
    cleared[leave.tile] := true;
  end;
  if choice != TILES & !CLEAR_ON_LEAVE then
    cleared[choice] := true;
  end;
  for t: Tile do
    if !applying then
      claim_set[t] := false;
    end;
    if CLEAR_WINS then
      pending[t] := (pending[t] | claim_set[t]) & !cleared[t];
    else
      pending[t] := (pending[t] & !cleared[t]) | claim_set[t];
    end;
  end;

  -- issue register
  undefine issue;
  issue.valid := false;
  if issuing & (!invalid | INVALID_WINDOW_READS) then
    issue := front_window;
    issue.invalid := invalid;
  end;

  -- A departing write marks the queued CLAIMs of its tile. A CLAIM accepted
  -- after the write counts it down instead and waits for it to leave.
  if leaving then
    for i: 0..SKID-1 do
      if i < skid_count then
        if skid[i].op = Claim then
          if OLDER_WRITES_FIRST & skid[i].older > 0 then
            skid[i].older := skid[i].older - 1;
            ShiftOlder(skid[i]);
          elsif CLAIM_MASK & skid[i].tiles[leave.tile] then
            skid[i].mask[leave.tile] := true;
          end;
        end;
      end;
    end;
    if front_op_valid & !applying & front_op.op = Claim then
      if OLDER_WRITES_FIRST & front_op.older > 0 then
        front_op.older := front_op.older - 1;
        ShiftOlder(front_op);
      elsif CLAIM_MASK & front_op.tiles[leave.tile] then
        front_op.mask[leave.tile] := true;
      end;
    end;
  end;

  -- A riding CLAIM that still waits for older writes stays behind its
  -- issued window and holds the requests after it.
  if issuing & !front_free then
    undefine front_window;
    front_window.valid := false;
  end;

  -- split the next window and attach a following CLAIM or REGION
  if front_free then
    undefine front_window;
    front_window.valid := false;
    undefine front_op;
    front_op_valid := false;
    if skid_count > 0 then
      head := skid[0];
      if head.op = Fetch then
        window.valid := true;
        window.sequence := head.sequence;
        window.second := split;
        window.last := !head.two_windows | split;
        if split then
          window.tiles := head.second_tiles;
        else
          window.tiles := head.tiles;
        end;
        undefine window.invalid;
        front_window := window;
        split := !window.last;
      else
        front_op := head;
        front_op_valid := true;
      end;
      if !split then
        skid[0] := skid[1];
        undefine skid[1];
        skid_count := skid_count - 1;
        if head.op = Fetch & skid_count > 0 then
          if skid[0].op != Fetch then
            front_op := skid[0];
            front_op_valid := true;
            undefine skid[0];
            skid_count := 0;
          end;
        end;
      end;
    end;
  end;

  -- write skid
  if leaving then
    write_skid[0] := write_skid[1];
    undefine write_skid[1];
    write_skid[1].valid := false;
    write_count := write_count - 1;
  end;
  if choice != TILES then
    RecordWrite(choice);
    write_skid[write_count].valid := true;
    write_skid[write_count].tile := choice;
    write_skid[write_count].version := written[choice];
    write_count := write_count + 1;
  end;
  wr_ready := write_count < WRITE_SKID;

  -- request skid
  if kind != 0 then
    request := MakeRequest(kind);
    if request.op = Claim then
      request.older := write_count;
      for i: 0..WRITE_SKID-1 do
        request.older_hits[i] := false;
        if i < write_count then
          request.older_hits[i] := request.tiles[write_skid[i].tile];
        end;
      end;
    end;
    RecordRequest(request);
    skid[skid_count] := request;
    skid_count := skid_count + 1;
  end;
  req_ready := skid_count < SKID;
end;

procedure Reset();
begin
  undefine skid;
  skid_count := 0;
  req_ready := true;
  split := false;
  undefine front_window;
  front_window.valid := false;
  undefine front_op;
  front_op_valid := false;
  credits := OUT_QUEUE;
  undefine issue;
  issue.valid := false;
  undefine write_skid;
  for i: 0..WRITE_SKID-1 do
    write_skid[i].valid := false;
  end;
  write_count := 0;
  wr_ready := true;
  undefine write_bus;
  write_bus.valid := false;
  undefine mid_command;
  mid_command.valid := false;
  undefine mid_write;
  mid_write.valid := false;
  undefine port_write;
  undefine command;
  undefine read;
  undefine tile_out;
  undefine buffer;
  for t: Tile do
    pending[t] := false;
    region_valid[t] := true;
    wb_credits[t] := WB_DEPTH;
    port_write[t].valid := false;
    command[t].valid := false;
    read[t].valid := false;
    buffer_count[t] := 0;
    sram[t] := 0;
    wb_credit[t] := false;
    written[t] := 0;
    owed[t] := false;
    answered[t] := 0;
    valid_view[t] := true;
  end;
  undefine stage4;
  stage4.valid := false;
  undefine stage5;
  stage5.valid := false;
  undefine stage6;
  stage6.valid := false;
  undefine sample;
  sample.window.valid := false;
  undefine queue;
  queue_count := 0;
  out_credit := false;
  sent := 0;
  undefine claim_sequence;
  undefine fetches;
end;

startstate
begin
  Reset();
end;

-- Each rule is one cycle with the inputs the decoder drives in it. A write
-- is never sent in the same cycle as a CLAIM of its tile.
ruleset kind: Kind; choice: WriteChoice; ready: boolean do
rule "cycle"
  KindAllowed(kind)
  & (choice = TILES | (wr_ready & WriteAllowed(choice)))
  & BudgetHolds(kind, choice)
  & !(choice != TILES & ClaimCovers(kind, choice))
  & (ready | queue_count > 0)
==>
begin
  Clock(kind, choice, ready);
end;
end;

-- Start over once all traffic has drained, so that a state in which no
-- cycle changes anything is a deadlock.
rule "restart"
  Quiet() & forall t: Tile do !pending[t] end
==>
begin
  Reset();
end;

invariant "pending tile without a write to clear it"
  Quiet() -> forall t: Tile do pending[t] = owed[t] end;

invariant "output credit lost or gained"
  credits + queue_count
  + (issue.valid ? 1 : 0) + (stage4.valid ? 1 : 0) + (stage5.valid ? 1 : 0)
  + (stage6.valid ? 1 : 0) + (sample.window.valid ? 1 : 0) + (out_credit ? 1 : 0)
  = OUT_QUEUE;

invariant "write buffer credit lost or gained"
  forall b: Tile do
    wb_credits[b] + buffer_count[b] + (wb_credit[b] ? 1 : 0) + (port_write[b].valid ? 1 : 0)
    + ((write_bus.valid & write_bus.tile = b) ? 1 : 0)
    + ((b = 1 & mid_write.valid) ? 1 : 0)
    = WB_DEPTH
  end;

