-- Reload, R/C store and snoop messages of two units sharing one L2

const
  VARIANT: 0;     -- rule set under check, see below; run.sh rewrites this line
  NPAGE: 2;       -- two PTEs of one PTEG
  MAXVER: 1;      -- rewrites of one PTE by software
  LOOKUPS: 2;     -- lookups per unit
  CREDITS: 1;     -- snoop credits per unit

-- VARIANT
--   0  rules as decided: queued R/C stores are sent, and a snoop holds its credit
--      until those queued or sent to its PTEG at its valid-bit clear are acknowledged
--   1  a snoop cancels the R/C stores still queued
--   2  no cycle-6 valid recheck
--   3  the credit does not wait for R/C acknowledgements
--   4  no stale mark of engines on snoop arrival
--   5  a reload does not wait for R/C stores to its PTEG
--   6  L2 orders an R/C store only with a snoop credit in hand

type
  unit_t: 0..1;
  page_t: 0..NPAGE-1;
  ver_t: 0..MAXVER;
  floor_t: 0..MAXVER+1;
  count_t: 0..LOOKUPS;
  credit_t: 0..CREDITS;

  pte_t: record
    valid: boolean;
    ver: ver_t;
    c: boolean;
  end;

  slot_state: enum { S_IDLE, S_ACC, S_READ, S_MISS, S_WAIT };
  slot_t: record
    state: slot_state;
    page: page_t;
    store: boolean;
    floor: floor_t;        -- oldest version this lookup may return
    seen: pte_t;           -- TLB entry as read in cycle 5
  end;

  eng_state: enum { E_IDLE, E_HOLD, E_REQ, E_DATA };
  eng_t: record
    state: eng_state;
    page: page_t;
    stale: boolean;
    early: array [page_t] of boolean;   -- own R/C stores open at the L2 request
    data: pte_t;
  end;

  rc_state: enum { RC_NONE, RC_QUEUED, RC_SENT };
  rc_t: record
    state: rc_state;
    ver: ver_t;
    hold: boolean;         -- must be acknowledged before the snoop credit
  end;

  snp_state: enum { N_NONE, N_ARRIVED, N_CLEARED };
  snp_t: record
    state: snp_state;
    os: boolean;           -- covers the software write that removed a PTE
    waitpipe: boolean;     -- a lookup sat between cycles 5 and 6 at the clear
  end;

  unit_rec: record
    tlb: array [page_t] of pte_t;
    slot: slot_t;
    eng: eng_t;
    rcq: array [page_t] of rc_t;
    snp: snp_t;
    budget: count_t;
    credit: credit_t;      -- held by the L2 snoop sender
    outbox: boolean;       -- L2 has an ordered write not yet snooped to this unit
    outos: boolean;
    oswait: boolean;       -- software write not yet credited by this unit
    floor: array [page_t] of floor_t;
    last: array [page_t] of ver_t;
  end;

var
  mem: array [page_t] of pte_t;
  dirty: array [page_t] of boolean;   -- store translation of the current version returned
  done: array [page_t] of boolean;    -- removal of the current version completed
  osbusy: boolean;
  ospage: page_t;
  u: array [unit_t] of unit_rec;

-- HELPERS
function other(x: unit_t): unit_t;
begin
  return 1 - x;
end;

function rc_open(x: unit_t): boolean;
begin
  return exists q: page_t do u[x].rcq[q].state != RC_NONE end;
end;

function rc_held(x: unit_t): boolean;
begin
  return exists q: page_t do u[x].rcq[q].state != RC_NONE & u[x].rcq[q].hold end;
end;

procedure clear_entry(var e: pte_t);
begin
  e.valid := false;
  undefine e.ver;
  undefine e.c;
end;

procedure free_slot(x: unit_t);
begin
  u[x].slot.state := S_IDLE;
  undefine u[x].slot.page;
  undefine u[x].slot.store;
  undefine u[x].slot.floor;
  undefine u[x].slot.seen;
end;

procedure free_engine(x: unit_t);
begin
  u[x].eng.state := E_IDLE;
  undefine u[x].eng.page;
  undefine u[x].eng.stale;
  undefine u[x].eng.early;
  undefine u[x].eng.data;
end;

procedure free_rc(x: unit_t; q: page_t);
begin
  u[x].rcq[q].state := RC_NONE;
  undefine u[x].rcq[q].ver;
  undefine u[x].rcq[q].hold;
end;

procedure queue_rc(x: unit_t; q: page_t; v: ver_t);
begin
  assert u[x].rcq[q].state = RC_NONE "R/C entry reused while open";
  u[x].rcq[q].state := RC_QUEUED;
  u[x].rcq[q].ver := v;
  u[x].rcq[q].hold := false;
end;

-- response with a translation: ownership, order and C checks
procedure respond(x: unit_t; q: page_t; v: ver_t; store: boolean);
begin
  assert v >= u[x].slot.floor "ownership: translation removed by a credited snoop returned";
  assert v >= u[x].last[q] "order: older translation returned after a newer one";
  u[x].last[q] := v;
  if store then
    assert !(v < mem[q].ver | (v = mem[q].ver & done[q]))
      "lost C: store translation returned after its PTE's removal completed";
    if v = mem[q].ver then
      dirty[q] := true;
    end;
  end;
  free_slot(x);
end;

procedure deliver_snoop(x: unit_t; os: boolean);
begin
  assert u[x].snp.state = N_NONE & u[x].credit > 0 "snoop without a credit";
  u[x].credit := u[x].credit - 1;
  u[x].snp.state := N_ARRIVED;
  u[x].snp.os := os;
  u[x].snp.waitpipe := false;
  if VARIANT != 4 & (u[x].eng.state = E_REQ | u[x].eng.state = E_DATA) then
    u[x].eng.stale := true;
  end;
end;

-- START
ruleset preload: page_t do
startstate "reset"
  for q: page_t do
    mem[q].valid := true;
    mem[q].ver := 0;
    mem[q].c := false;
    dirty[q] := false;
    done[q] := false;
  end;
  osbusy := false;
  undefine ospage;
  for x: unit_t do
    for q: page_t do
      if q = preload then
        u[x].tlb[q].valid := true;
        u[x].tlb[q].ver := 0;
        u[x].tlb[q].c := false;
      else
        clear_entry(u[x].tlb[q]);
      end;
      free_rc(x, q);
      u[x].floor[q] := 0;
      u[x].last[q] := 0;
    end;
    free_slot(x);
    free_engine(x);
    u[x].snp.state := N_NONE;
    undefine u[x].snp.os;
    undefine u[x].snp.waitpipe;
    u[x].budget := LOOKUPS;
    u[x].credit := CREDITS;
    u[x].outbox := false;
    u[x].outos := false;
    u[x].oswait := false;
  end;
end;
endruleset;

ruleset x: unit_t do

-- LOOKUP
ruleset q: page_t; st: boolean do
rule "accept"
  u[x].slot.state = S_IDLE & u[x].budget > 0
==>
  u[x].budget := u[x].budget - 1;
  u[x].slot.state := S_ACC;
  u[x].slot.page := q;
  u[x].slot.store := st;
  u[x].slot.floor := u[x].floor[q];
end;
endruleset;

rule "cycle 5 valid read"
  u[x].slot.state = S_ACC
==>
  u[x].slot.seen := u[x].tlb[u[x].slot.page];
  u[x].slot.state := S_READ;
end;

rule "cycle 6 decide"
  u[x].slot.state = S_READ
==>
var q: page_t; v: ver_t;
begin
  q := u[x].slot.page;
  u[x].snp.waitpipe := false;
  if !u[x].slot.seen.valid then
    u[x].slot.state := S_MISS;
    undefine u[x].slot.seen;
  elsif u[x].slot.store & !u[x].slot.seen.c then
    v := u[x].slot.seen.ver;
    if VARIANT != 2 & !u[x].tlb[q].valid then
      -- recheck failed: treated as a miss
      u[x].slot.state := S_MISS;
      undefine u[x].slot.seen;
    elsif u[x].rcq[q].state != RC_NONE then
      u[x].slot.state := S_MISS;
      undefine u[x].slot.seen;
    else
      queue_rc(x, q, v);
      if u[x].tlb[q].valid then
        u[x].tlb[q].c := true;
      end;
      respond(x, q, v, true);
    end;
  else
    respond(x, q, u[x].slot.seen.ver, u[x].slot.store);
  end;
end;

rule "miss to engine"
  u[x].slot.state = S_MISS & u[x].eng.state = E_IDLE
==>
  u[x].eng.state := E_HOLD;
  u[x].eng.page := u[x].slot.page;
  u[x].eng.stale := false;
  u[x].slot.state := S_WAIT;
end;

-- RELOAD
rule "L2 request"
  u[x].eng.state = E_HOLD & (VARIANT = 5 | !rc_open(x))
==>
  for q: page_t do
    u[x].eng.early[q] := u[x].rcq[q].state != RC_NONE;
  end;
  u[x].eng.state := E_REQ;
end;

rule "L2 reads PTEG"
  u[x].eng.state = E_REQ
==>
  for q: page_t do
    assert !(u[x].eng.early[q] & u[x].rcq[q].state != RC_NONE)
      "order: reload read the PTEG ahead of the unit's own R/C store";
  end;
  undefine u[x].eng.early;
  u[x].eng.data := mem[u[x].eng.page];
  u[x].eng.state := E_DATA;
end;

rule "fill and replay"
  u[x].eng.state = E_DATA &
  !(!u[x].eng.stale & u[x].eng.data.valid & u[x].slot.store & !u[x].eng.data.c &
    u[x].rcq[u[x].eng.page].state != RC_NONE)
==>
var q: page_t; d: pte_t; need: boolean;
begin
  q := u[x].eng.page;
  d := u[x].eng.data;
  assert u[x].slot.state = S_WAIT & u[x].slot.page = q "engine result without a lookup";
  if u[x].eng.stale then
    u[x].eng.state := E_HOLD;
    u[x].eng.stale := false;
    undefine u[x].eng.data;
  elsif !d.valid then
    free_slot(x);
    free_engine(x);
  else
    need := u[x].slot.store & !d.c;
    u[x].tlb[q] := d;
    if need then
      u[x].tlb[q].c := true;
      queue_rc(x, q, d.ver);
    end;
    respond(x, q, d.ver, u[x].slot.store);
    free_engine(x);
  end;
end;

-- R/C STORE
ruleset q: page_t do
rule "rc_valid with rc_ready"
  u[x].rcq[q].state = RC_QUEUED
==>
  u[x].rcq[q].state := RC_SENT;
end;

rule "L2 orders R/C store and acknowledges"
  u[x].rcq[q].state = RC_SENT &
  (VARIANT != 6 | (u[other(x)].credit > 0 & u[other(x)].snp.state = N_NONE))
==>
  assert u[x].rcq[q].ver = mem[q].ver "data: R/C store overwrote a rewritten PTE";
  mem[q].c := true;
  free_rc(x, q);
  if VARIANT = 6 then
    deliver_snoop(other(x), false);
  else
    u[other(x)].outbox := true;
  end;
end;
endruleset;

-- SNOOP
rule "snoop sent with credit"
  u[x].outbox & u[x].credit > 0 & u[x].snp.state = N_NONE
==>
  deliver_snoop(x, u[x].outos);
  u[x].outbox := false;
  u[x].outos := false;
end;

rule "probe and walk clear valid bits"
  u[x].snp.state = N_ARRIVED
==>
  for q: page_t do
    clear_entry(u[x].tlb[q]);
    if u[x].rcq[q].state = RC_QUEUED & VARIANT = 1 then
      free_rc(x, q);
    elsif u[x].rcq[q].state != RC_NONE then
      u[x].rcq[q].hold := true;
    end;
  end;
  u[x].snp.waitpipe := u[x].slot.state = S_READ;
  u[x].snp.state := N_CLEARED;
end;

rule "snp_credit"
  u[x].snp.state = N_CLEARED & !u[x].snp.waitpipe & (VARIANT = 3 | !rc_held(x))
==>
  if u[x].snp.os then
    u[x].oswait := false;
    u[x].floor[ospage] := mem[ospage].ver + 1;
  end;
  u[x].snp.state := N_NONE;
  undefine u[x].snp.os;
  undefine u[x].snp.waitpipe;
  u[x].credit := u[x].credit + 1;
end;

endruleset;

-- SOFTWARE
ruleset q: page_t do
rule "software clears V"
  q = 0 & !osbusy & mem[q].valid & mem[q].ver = 0
==>
  mem[q].valid := false;
  done[q] := false;
  osbusy := true;
  ospage := q;
  for x: unit_t do
    u[x].outbox := true;
    u[x].outos := true;
    u[x].oswait := true;
  end;
end;

rule "software rewrites PTE"
  !osbusy & !mem[q].valid & mem[q].ver < MAXVER
==>
  mem[q].ver := mem[q].ver + 1;
  mem[q].valid := true;
  mem[q].c := false;
  dirty[q] := false;
  done[q] := false;
  for x: unit_t do
    u[x].outbox := true;
  end;
end;
endruleset;

rule "software sees removal complete"
  osbusy & !u[0].oswait & !u[1].oswait
==>
  assert !dirty[ospage] | mem[ospage].c "lost C: removal completed with C clear after a store translation";
  done[ospage] := true;
  osbusy := false;
  undefine ospage;
end;

-- QUIESCENT
function quiet(): boolean;
begin
  return !osbusy & forall x: unit_t do
    u[x].slot.state = S_IDLE & u[x].eng.state = E_IDLE & !rc_open(x) &
    u[x].snp.state = N_NONE & !u[x].outbox
  end;
end;

rule "idle"
  quiet()
==>
end;

invariant "credits conserved"
  forall x: unit_t do
    u[x].credit + (u[x].snp.state = N_NONE ? 0 : 1) = CREDITS
  end;
