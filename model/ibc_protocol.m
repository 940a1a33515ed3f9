-- IBC hazard protocol, message level

const
  TILES: 2;
  REQUEST_SLOTS: 3;
  WRITE_SLOTS: 2;
  BANK_SLOTS: 2;
  WINDOW_SLOTS: 2;
  MAX_REQUESTS: 3;
  MAX_WRITES: 2;

  -- design and decoder alternatives, flipped by the self-test
  DECODER_RULE: true;
  CLAIM_MASK: true;
  REGION_CLEARS_PENDING: true;
  CLAIMS_WAIT_FOR_FETCH: true;
  ERROR_WINDOW_WAITS: true;
  OLDER_WRITES_FIRST: true;
  BANK_IN_ORDER: true;

type
  Tile: 0..TILES-1;
  Version: 0..MAX_WRITES;
  Sequence: 0..MAX_REQUESTS-1;
  Count: 0..MAX_REQUESTS;
  TileSet: array[Tile] of boolean;
  Span: 0..TILES;

  Operation: enum { Fetch, Claim, Region };

  Request: record
    op: Operation;
    sequence: Sequence;
    tiles: TileSet;
    mask: TileSet;
    set: boolean;
  end;

  Write: record
    tile: Tile;
    version: Version;
    after: Count;
  end;

  MessageKind: enum { WriteData, ReadCommand };

  BankMessage: record
    kind: MessageKind;
    version: Version;
    sequence: Sequence;
  end;

  Window: record
    sequence: Sequence;
    tiles: TileSet;
    invalid: boolean;
    arrived: TileSet;
    data: array[Tile] of Version;
  end;

  FetchRecord: record
    tiles: TileSet;
    oldest: array[Tile] of Version;
    newest: array[Tile] of Version;
  end;

var
  -- tracker
  requests: array[0..REQUEST_SLOTS-1] of Request;
  request_count: 0..REQUEST_SLOTS;
  pending: TileSet;
  region_valid: TileSet;

  -- write distributor
  writes: array[0..WRITE_SLOTS-1] of Write;
  write_count: 0..WRITE_SLOTS;

  -- banks, one tile each
  channel: array[Tile] of array[0..BANK_SLOTS-1] of BankMessage;
  channel_count: array[Tile] of 0..BANK_SLOTS;
  stored: array[Tile] of Version;

  -- output queue
  windows: array[0..WINDOW_SLOTS-1] of Window;
  window_count: 0..WINDOW_SLOTS;

  -- decoder view in request order
  sent: Count;
  written: array[Tile] of Version;
  owed: TileSet;
  claim_sequence: array[Tile] of Sequence;
  answered: array[Tile] of Version;
  fetches: array[Sequence] of FetchRecord;

-- Queue procedures

procedure PopRequest();
begin
  for i: 0..REQUEST_SLOTS-2 do
    requests[i] := requests[i+1];
  end;
  undefine requests[REQUEST_SLOTS-1];
  request_count := request_count - 1;
end;

procedure PopWrite();
begin
  for i: 0..WRITE_SLOTS-2 do
    writes[i] := writes[i+1];
  end;
  undefine writes[WRITE_SLOTS-1];
  write_count := write_count - 1;
end;

procedure PopChannel(t: Tile; slot: 0..BANK_SLOTS-1);
begin
  for i: 0..BANK_SLOTS-2 do
    if i >= slot then
      channel[t][i] := channel[t][i+1];
    end;
  end;
  undefine channel[t][BANK_SLOTS-1];
  channel_count[t] := channel_count[t] - 1;
end;

procedure PopWindow();
begin
  for i: 0..WINDOW_SLOTS-2 do
    windows[i] := windows[i+1];
  end;
  undefine windows[WINDOW_SLOTS-1];
  window_count := window_count - 1;
end;

-- A write accepted before a CLAIM of its tile must leave the distributor
-- before the CLAIM takes effect, or it clears the new pending bit. Writes of
-- other tiles do not hold the CLAIM.
function OlderWrite(claim: Request): boolean;
begin
  return OLDER_WRITES_FIRST
       & exists i: 0..WRITE_SLOTS-1 do
           i < write_count & writes[i].after <= claim.sequence & claim.tiles[writes[i].tile]
         end;
end;

-- A REGION clear may not abandon a claimed tile that a FETCH sent after the
-- CLAIM still waits for, because the clear queues behind that FETCH.
function ClearAllowed(t: Tile): boolean;
begin
  return !owed[t]
       | forall s: Sequence do
           (s > claim_sequence[t] & !isundefined(fetches[s].tiles[t])) -> !fetches[s].tiles[t]
         end;
end;

function Covers(span: Span; t: Tile): boolean;
begin
  return span = TILES | span = t;
end;

function Quiet(): boolean;
begin
  return request_count = 0 & write_count = 0 & window_count = 0
       & forall t: Tile do channel_count[t] = 0 end;
end;

-- A write of an owed tile may not pass a FETCH that was sent ahead of the
-- CLAIM and reads the tile, because that FETCH could return the new samples.
function WriteAllowed(t: Tile): boolean;
begin
  if !owed[t] | !DECODER_RULE then
    return true;
  end;
  for s: Sequence do
    if s < claim_sequence[t] & !isundefined(fetches[s].tiles[t]) then
      if fetches[s].tiles[t] then
        return false;
      end;
    end;
  end;
  return true;
end;

startstate
begin
  undefine requests;
  request_count := 0;
  undefine writes;
  write_count := 0;
  undefine channel;
  undefine windows;
  window_count := 0;
  undefine claim_sequence;
  undefine fetches;
  for t: Tile do
    pending[t] := false;
    region_valid[t] := true;
    channel_count[t] := 0;
    stored[t] := 0;
    written[t] := 0;
    owed[t] := false;
    answered[t] := 0;
  end;
  sent := 0;
end;

-- Decoder sends a FETCH

ruleset span: Span do
rule "send fetch"
  sent < MAX_REQUESTS & request_count < REQUEST_SLOTS
==>
var
  request: Request;
  expected: FetchRecord;
begin
  request.op := Fetch;
  request.sequence := sent;
  undefine request.mask;
  undefine request.set;
  for t: Tile do
    request.tiles[t] := Covers(span, t);
  end;

  -- record what the fetch must and may see
  expected.tiles := request.tiles;
  for t: Tile do
    if owed[t] then
      expected.oldest[t] := written[t] + 1;
    else
      expected.oldest[t] := answered[t];
    end;
    expected.newest[t] := MAX_WRITES;
  end;
  fetches[sent] := expected;

  requests[request_count] := request;
  request_count := request_count + 1;
  sent := sent + 1;
end;
end;

-- Decoder sends a CLAIM

ruleset span: Span do
rule "send claim"
  sent < MAX_REQUESTS & request_count < REQUEST_SLOTS
  & forall t: Tile do Covers(span, t) -> written[t] < MAX_WRITES end
==>
var
  request: Request;
begin
  request.op := Claim;
  request.sequence := sent;
  undefine request.set;
  for t: Tile do
    request.tiles[t] := Covers(span, t);
    request.mask[t] := false;
    if request.tiles[t] & !owed[t] then
      owed[t] := true;
      claim_sequence[t] := sent;
    end;
  end;
  requests[request_count] := request;
  request_count := request_count + 1;
  sent := sent + 1;
end;
end;

-- Decoder sends a REGION

ruleset region: Tile; set: boolean do
rule "send region"
  sent < MAX_REQUESTS & request_count < REQUEST_SLOTS & (set | ClearAllowed(region))
==>
var
  request: Request;
begin
  request.op := Region;
  request.sequence := sent;
  undefine request.mask;
  for t: Tile do
    request.tiles[t] := (t = region);
  end;
  request.set := set;

  -- Drop the claim and the floor of a cleared region. A write accepted before
  -- the clear may still be in flight, so later fetches may see it or not.
  if !set then
    owed[region] := false;
    undefine claim_sequence[region];
    answered[region] := 0;
  end;

  requests[request_count] := request;
  request_count := request_count + 1;
  sent := sent + 1;
end;
end;

-- Decoder sends a write

ruleset t: Tile do
rule "send write"
  write_count < WRITE_SLOTS & written[t] < MAX_WRITES & WriteAllowed(t)
==>
begin
  written[t] := written[t] + 1;
  writes[write_count].tile := t;
  writes[write_count].version := written[t];
  writes[write_count].after := sent;
  write_count := write_count + 1;

  -- answer the claim, which earlier fetches must not see
  if owed[t] then
    for s: Sequence do
      if s < claim_sequence[t] & !isundefined(fetches[s].tiles[t]) then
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
end;

-- Tracker applies the oldest request

rule "apply request"
  request_count > 0
==>
var
  request: Request;
  invalid: boolean;
  held: boolean;
begin
  request := requests[0];
  switch request.op
  case Fetch:
    invalid := exists t: Tile do request.tiles[t] & !region_valid[t] end;
    held := !invalid & exists t: Tile do request.tiles[t] & pending[t] end;
    if !held & window_count < WINDOW_SLOTS
       & forall t: Tile do request.tiles[t] -> channel_count[t] < BANK_SLOTS end then
      windows[window_count].sequence := request.sequence;
      windows[window_count].tiles := request.tiles;
      windows[window_count].invalid := invalid;
      for t: Tile do
        windows[window_count].arrived[t] := false;
        undefine windows[window_count].data[t];
        if request.tiles[t] then
          channel[t][channel_count[t]].kind := ReadCommand;
          channel[t][channel_count[t]].sequence := request.sequence;
          undefine channel[t][channel_count[t]].version;
          channel_count[t] := channel_count[t] + 1;
        end;
      end;
      window_count := window_count + 1;
      PopRequest();
    elsif held & !CLAIMS_WAIT_FOR_FETCH & request_count > 1 then
      -- let a CLAIM behind the held fetch go first
      if requests[1].op = Claim & !OlderWrite(requests[1]) then
        request := requests[1];
        for t: Tile do
          if request.tiles[t] & !request.mask[t] then
            pending[t] := true;
          end;
        end;
        requests[1] := requests[0];
        PopRequest();
      end;
    end;
  case Claim:
    if !OlderWrite(request) then
      for t: Tile do
        if request.tiles[t] & !request.mask[t] then
          pending[t] := true;
        end;
      end;
      PopRequest();
    end;
  case Region:
    for t: Tile do
      if request.tiles[t] then
        region_valid[t] := request.set;
        if !request.set & REGION_CLEARS_PENDING then
          pending[t] := false;
        end;
      end;
    end;
    PopRequest();
  end;
end;

-- Write leaves the distributor

rule "distribute write"
  write_count > 0 & channel_count[writes[0].tile] < BANK_SLOTS
==>
var
  t: Tile;
begin
  t := writes[0].tile;
  pending[t] := false;
  if CLAIM_MASK then
    for i: 0..REQUEST_SLOTS-1 do
      if i < request_count then
        if requests[i].op = Claim & requests[i].tiles[t]
           & (requests[i].sequence < writes[0].after | !OLDER_WRITES_FIRST) then
          requests[i].mask[t] := true;
        end;
      end;
    end;
  end;
  channel[t][channel_count[t]].kind := WriteData;
  channel[t][channel_count[t]].version := writes[0].version;
  undefine channel[t][channel_count[t]].sequence;
  channel_count[t] := channel_count[t] + 1;
  PopWrite();
end;

-- Bank takes its oldest message

ruleset t: Tile; slot: 0..BANK_SLOTS-1 do
rule "bank message"
  slot < channel_count[t] & (slot = 0 | !BANK_IN_ORDER)
==>
var
  message: BankMessage;
  found: boolean;
begin
  message := channel[t][slot];
  switch message.kind
  case WriteData:
    stored[t] := message.version;
  case ReadCommand:
    found := false;
    for i: 0..WINDOW_SLOTS-1 do
      if i < window_count then
        if windows[i].sequence = message.sequence & windows[i].tiles[t] & !windows[i].arrived[t] then
          windows[i].arrived[t] := true;
          windows[i].data[t] := stored[t];
          found := true;
        end;
      end;
    end;
    if !found then
      error "tile data for a window that does not expect it";
    end;
  end;
  PopChannel(t, slot);
end;
end;

-- Output returns the oldest window

rule "deliver window"
  window_count > 0
  & ((windows[0].invalid & !ERROR_WINDOW_WAITS)
     | forall t: Tile do windows[0].tiles[t] -> windows[0].arrived[t] end)
==>
var
  window: Window;
begin
  window := windows[0];
  if !window.invalid then
    for t: Tile do
      if window.tiles[t] then
        assert window.data[t] >= fetches[window.sequence].oldest[t] "fetch returned data older than a claimed write";
        assert window.data[t] <= fetches[window.sequence].newest[t] "fetch returned a write of a later claim";
      end;
    end;
  end;
  undefine fetches[window.sequence];
  PopWindow();
end;

-- Every pending tile is owed a write, and every owed tile is pending
invariant "pending tile without a write to clear it"
  Quiet() -> forall t: Tile do pending[t] = owed[t] end;

liveness "traffic drains and no tile stays pending"
  Quiet() & forall t: Tile do !pending[t] end;
