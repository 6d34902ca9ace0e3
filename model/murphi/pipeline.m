-- Fill, probe, walk and sweep over one TLB set, one filter word and one group-tag word

const
  VARIANT: 0;     -- run.sh rewrites this line
  NWAY: 2;        -- one TLB set, two ways; engine e fills way e with PTEG e
  MAXVER: 1;      -- foreign writes per PTEG
  SHARED: 1;      -- both PTEGs have one vector index and their ways one filter bit

-- VARIANT
--   0  rules as decided, with the filter-bit clear of MC-10
--   1  no forwarding of the merged word to the next update
--   2  probe and walk read a word with an update open
--   3  fill slot granted during the sweep
--   4  no stale mark of engines on snoop arrival
--   5  rules as written: the walk clears the filter bit when no valid way
--      remains, even with a fill into one of its sets past its slot (MC-10)

type
  way_t: 0..NWAY-1;          -- also the PTEG and the engine
  ver_t: 0..MAXVER;
  sweep_t: 0..2;

  entry_t: record
    valid: boolean;
    ver: ver_t;
  end;

  eng_state: enum { E_IDLE, E_REQ, E_DATA, E_SLOT };
  eng_t: record
    state: eng_state;
    ver: ver_t;
    stale: boolean;
  end;

  -- fill in flight: A reads both words, B writes the merged words, C sets valid
  fill_t: record
    busy: boolean;
    engine: way_t;
    filt: array [way_t] of boolean;
    gtag: array [way_t] of 0..NWAY;     -- NWAY marks an unwritten tag
  end;

  snp_state: enum { P_IDLE, P_PROBE, P_WALK, P_CLEAR, P_DONE };

var
  tlb: array [way_t] of entry_t;
  filt: array [way_t] of boolean;
  gtag: array [way_t] of 0..NWAY;
  memver: array [way_t] of ver_t;
  floor: array [way_t] of ver_t;      -- newest version whose snoop has been credited
  eng: array [way_t] of eng_t;
  stage_a: fill_t;
  stage_b: fill_t;
  stage_c: fill_t;
  granted: boolean;                   -- fill slot used this cycle
  snp: snp_state;
  snp_pteg: way_t;
  walk_hit: array [way_t] of boolean;
  sweep: sweep_t;
  inval_done: boolean;

-- HELPERS
procedure empty(var f: fill_t);
begin
  f.busy := false;
  undefine f.engine;
  undefine f.filt;
  undefine f.gtag;
end;

function word_open(): boolean;
begin
  return stage_a.busy | stage_b.busy;
end;

function bit_of(w: way_t): way_t;
begin
  return SHARED = 1 ? 0 : w;
end;

function in_window(e: way_t): boolean;
begin
  return eng[e].state = E_REQ | eng[e].state = E_DATA |
         (stage_a.busy & stage_a.engine = e) | (stage_b.busy & stage_b.engine = e) |
         (stage_c.busy & stage_c.engine = e);
end;

-- a way holds the bit while valid, and while its fill is past the slot
function holds_bit(b: way_t): boolean;
begin
  return exists w: way_t do
    bit_of(w) = b &
    (tlb[w].valid |
     (VARIANT != 5 & ((stage_a.busy & stage_a.engine = w) |
                      (stage_b.busy & stage_b.engine = w) |
                      (stage_c.busy & stage_c.engine = w))))
  end;
end;

-- START
startstate "reset"
  for w: way_t do
    tlb[w].valid := false;
    undefine tlb[w].ver;
    filt[w] := false;
    gtag[w] := NWAY;
    memver[w] := 0;
    floor[w] := 0;
    eng[w].state := E_IDLE;
    undefine eng[w].ver;
    undefine eng[w].stale;
    undefine walk_hit[w];
  end;
  empty(stage_a);
  empty(stage_b);
  empty(stage_c);
  granted := false;
  snp := P_IDLE;
  undefine snp_pteg;
  sweep := 0;
  inval_done := false;
end;

-- ENGINES
ruleset e: way_t do
rule "miss allocates engine"
  eng[e].state = E_IDLE & !tlb[e].valid
==>
  eng[e].state := E_REQ;
  eng[e].stale := false;
end;

rule "L2 data"
  eng[e].state = E_REQ
==>
  eng[e].state := E_DATA;
  eng[e].ver := memver[e];
end;

-- cycle A: read both words, or take the merged words of the update in B
rule "fill slot"
  eng[e].state = E_DATA & !stage_a.busy & !granted & (sweep = 0 | VARIANT = 3)
==>
  granted := true;
  eng[e].state := E_SLOT;
  stage_a.busy := true;
  stage_a.engine := e;
  if stage_b.busy & VARIANT != 1 then
    stage_a.filt := stage_b.filt;
    stage_a.gtag := stage_b.gtag;
  else
    stage_a.filt := filt;
    stage_a.gtag := gtag;
  end;
end;
endruleset;

-- SNOOP
ruleset s: way_t do
rule "foreign write snooped"
  snp = P_IDLE & memver[s] < MAXVER
==>
  memver[s] := memver[s] + 1;
  snp := P_PROBE;
  snp_pteg := s;
  if VARIANT != 4 & in_window(s) then
    eng[s].stale := true;
  end;
end;
endruleset;

rule "TLB invalidate all"
  !inval_done & sweep = 0
==>
  inval_done := true;
  for w: way_t do
    tlb[w].valid := false;
    undefine tlb[w].ver;
    if eng[w].state != E_IDLE then
      eng[w].stale := true;
    end;
  end;
  sweep := 2;
end;

-- CLOCK
rule "clock edge"
  true
==>
var e: way_t; blocked: boolean;
begin
  -- snoop steps read the words as they stand at the start of the cycle
  blocked := (word_open() & VARIANT != 2) | sweep > 0;
  if snp = P_PROBE & !blocked then
    snp := filt[bit_of(snp_pteg)] ? P_WALK : P_DONE;
  elsif snp = P_WALK & !blocked then
    for w: way_t do
      walk_hit[w] := gtag[w] = snp_pteg;
    end;
    snp := P_CLEAR;
  elsif snp = P_CLEAR & !blocked then
    for w: way_t do
      if walk_hit[w] then
        tlb[w].valid := false;
        undefine tlb[w].ver;
      end;
      undefine walk_hit[w];
    end;
    if !holds_bit(bit_of(snp_pteg)) then
      filt[bit_of(snp_pteg)] := false;
    end;
    snp := P_DONE;
  elsif snp = P_DONE then
    floor[snp_pteg] := memver[snp_pteg];
    snp := P_IDLE;
    undefine snp_pteg;
  end;

  -- C: valid set after both writes
  if stage_c.busy then
    e := stage_c.engine;
    if eng[e].stale then
      eng[e].state := E_REQ;
      eng[e].stale := false;
      undefine eng[e].ver;
    else
      tlb[e].valid := true;
      tlb[e].ver := eng[e].ver;
      eng[e].state := E_IDLE;
      undefine eng[e].ver;
      undefine eng[e].stale;
    end;
    empty(stage_c);
  end;

  -- B: write the merged words
  if stage_b.busy then
    filt := stage_b.filt;
    gtag := stage_b.gtag;
    stage_c := stage_b;
    empty(stage_b);
  end;

  -- A: merge
  if stage_a.busy then
    stage_b := stage_a;
    stage_b.filt[bit_of(stage_a.engine)] := true;
    stage_b.gtag[stage_a.engine] := stage_a.engine;
    empty(stage_a);
  end;

  -- sweep clears the word in its last cycle
  if sweep > 0 then
    sweep := sweep - 1;
    if sweep = 0 then
      for w: way_t do
        filt[w] := false;
      end;
    end;
  end;

  granted := false;
end;

-- INVARIANTS
invariant "filter conservative"
  forall w: way_t do
    tlb[w].valid -> (filt[bit_of(w)] & gtag[w] = w)
  end;

invariant "no entry older than a credited snoop"
  forall w: way_t do
    tlb[w].valid -> tlb[w].ver >= floor[w]
  end;
