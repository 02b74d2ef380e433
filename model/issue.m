-- SETTINGS

const
  READY_FROM_NEXT_STATE : true;  -- false: ready bits miss the output register
  OUTPUT_BYPASS : true;          -- false: no mask from the output register
  NORTH_PHASE0_MASK : true;      -- false: same-cycle normal commands on the other bus pass
  WATCH_ONLY : 0;                -- 1..12 pins the watched constraint, 0 tries each
  WATCH_VALUE : 0;               -- 1..3 pins its value, 0 tries each

  -- constraint numbering
  T_RCD : 1;   -- ACT to RD or WR
  T_RAS : 2;   -- ACT to PRE
  T_RP  : 3;   -- PRE to ACT or MRS
  T_WR  : 4;   -- WR to PRE, tWL+1+tWR
  T_RTP : 5;   -- RD to PRE
  T_RRD : 6;   -- ACT to ACT
  T_FAW : 7;   -- ACT to broadcast ACT
  T_CCD : 8;   -- column to column
  T_WTR : 9;   -- WR to RD, tWL+1+tWTR
  T_RTW : 10;  -- RD to WR
  T_MRD : 11;  -- MRS to any
  T_RFC : 12;  -- REF to any

-- TYPES

type
  constraint : 1..12;
  cycles : 1..3;
  phase : 0..1;
  count : 0..3;
  age : 0..6;  -- tCK, saturated
  command_class : enum { C_ACT, C_PRE, C_REF, C_MRS, C_RD, C_WR };

  normal_slot : record
    valid : boolean;
    class : command_class;
    phase : phase;
  end;

  pim_slot : record
    valid : boolean;
    class : command_class;  -- always phase 0
  end;

-- STATE

var
  watch : constraint;
  watch_value : cycles;

  north : normal_slot;         -- normal command for the next cycle
  output_normal : normal_slot; -- DFI output register
  output_pim : pim_slot;
  candidate : command_class;

  counter : array [constraint] of count;
  ready : array [constraint] of boolean;

  since : array [command_class] of age;  -- reference, at phase 0 of this cycle
  quiet_wait : 0..3;  -- blocked decisions without normal traffic
  permit : boolean;   -- decision() of this state, kept for the guards

-- CONSTRAINT TABLE

function value(x : constraint) : cycles;
begin
  if x = watch then
    return watch_value;
  endif;
  return 1;
end;

function from_class(x : constraint; c : command_class) : boolean;
begin
  switch x
    case T_RCD, T_RAS, T_RRD, T_FAW: return c = C_ACT;
    case T_RP: return c = C_PRE;
    case T_WR, T_WTR: return c = C_WR;
    case T_RTP, T_RTW: return c = C_RD;
    case T_CCD: return c = C_RD | c = C_WR;
    case T_MRD: return c = C_MRS;
    case T_RFC: return c = C_REF;
  endswitch;
  return false;
end;

function to_class(x : constraint; b : command_class) : boolean;
begin
  switch x
    case T_RCD, T_CCD: return b = C_RD | b = C_WR;
    case T_RAS, T_WR, T_RTP: return b = C_PRE;
    case T_RP: return b = C_ACT | b = C_MRS;
    case T_RRD, T_FAW: return b = C_ACT;
    case T_WTR: return b = C_RD;
    case T_RTW: return b = C_WR;
    case T_MRD, T_RFC: return b != C_REF;
  endswitch;
  return false;
end;

function is_column(c : command_class) : boolean;
begin
  return c = C_RD | c = C_WR;
end;

-- Ages only need to resolve up to the largest gap any constraint asks of
-- the class. Saturating there keeps the state space small.
function saturation(c : command_class) : age;
begin
  if from_class(watch, c) then
    return 2 * watch_value;
  endif;
  return 2;
end;

-- PIM PROGRAM

-- A register write (REGW) is an MRS and may sit anywhere in the program.
function follower(previous : command_class; pick : 0..4) : command_class;
begin
  if pick = 0 then
    return C_MRS;
  endif;
  switch previous
    case C_ACT:
      if pick = 1 then return C_RD; else return C_WR; endif;
    case C_RD, C_WR:
      if pick = 1 then return C_RD; elsif pick = 2 then return C_WR; else return C_PRE; endif;
    case C_PRE:
      return C_ACT;
  endswitch;
  if pick = 1 then return C_ACT; elsif pick = 2 then return C_PRE; elsif pick = 3 then return C_RD; endif;
  return C_WR;
end;

function followers(previous : command_class) : 2..5;
begin
  switch previous
    case C_ACT: return 3;
    case C_RD, C_WR: return 4;
    case C_PRE: return 2;
  endswitch;
  return 5;
end;

-- TRACKER

-- Counter load from the output register for one constraint, or -1. The
-- normal command goes first, because in phase 1 it is the later one and in
-- phase 0 it loads the same value as the PIM command.
function output_load(x : constraint) : -1..3;
begin
  if output_normal.valid & from_class(x, output_normal.class) then
    return value(x) + output_normal.phase - 1;
  endif;
  if output_pim.valid & from_class(x, output_pim.class) then
    return value(x) - 1;
  endif;
  return -1;
end;

function tracker_permits(x : constraint) : boolean;
begin
  if !ready[x] then
    return false;
  endif;
  if OUTPUT_BYPASS & output_load(x) >= 1 then
    return false;
  endif;
  if NORTH_PHASE0_MASK & north.valid & north.phase = 0 &
     from_class(x, north.class) then
    return false;
  endif;
  return true;
end;

function slot_free(b : command_class) : boolean;
begin
  if is_column(b) then
    return !(north.valid & is_column(north.class)) &
           !(output_normal.valid & is_column(output_normal.class) &
             output_normal.phase = 1);
  endif;
  return !(north.valid & !is_column(north.class) & north.phase = 0);
end;

function decision() : boolean;
begin
  return slot_free(candidate) &
         forall x : constraint do
           to_class(x, candidate) -> tracker_permits(x)
         endforall;
end;

-- REFERENCE

function age_after_edge(c : command_class) : age;
var limit : age;
begin
  if output_normal.valid & output_normal.class = c then
    return 2 - output_normal.phase;
  endif;
  if output_pim.valid & output_pim.class = c then
    return 2;
  endif;
  limit := saturation(c);
  if since[c] + 2 > limit then
    return limit;
  endif;
  return since[c] + 2;
end;

-- Class pairs that some constraint links, the table above folded by class.
-- The start state checks that the two agree.
function linked(a : command_class; b : command_class) : boolean;
begin
  switch a
    case C_ACT: return b != C_MRS & b != C_REF;
    case C_PRE: return b = C_ACT | b = C_MRS;
    case C_RD, C_WR: return b = C_PRE | is_column(b);
  endswitch;
  return b != C_REF;
end;

-- Gap in tCK that a command of class b needs after one of class a.
-- Only the watched constraint can ask for more than one cycle.
function gap(a : command_class; b : command_class) : 0..6;
begin
  if !linked(a, b) then
    return 0;
  endif;
  if from_class(watch, a) & to_class(watch, b) then
    return 2 * watch_value;
  endif;
  return 2;
end;

-- Whether the candidate would meet every constraint in the next cycle.
function reference_permits() : boolean;
begin
  return forall c : command_class do
    age_after_edge(c) >= gap(c, candidate) &
    !(north.valid & north.class = c & north.phase = 0 & gap(c, candidate) > 0)
  endforall;
end;

function output_meets() : boolean;
begin
  return forall c : command_class do
    since[c] >= gap(c, output_pim.class) &
    !(output_normal.valid & output_normal.class = c & output_normal.phase = 0 &
      gap(c, output_pim.class) > 0)
  endforall;
end;

-- START

ruleset x : constraint; n : cycles do
  startstate "timing values"
  begin
    watch := x;
    if WATCH_ONLY != 0 then
      watch := WATCH_ONLY;
    endif;
    watch_value := n;
    if WATCH_VALUE != 0 then
      watch_value := WATCH_VALUE;
    endif;
    if watch_value = 1 then
      watch := T_RCD;  -- every constraint at 1, one configuration
    endif;

    north.valid := false;
    undefine north.class;
    undefine north.phase;
    output_normal := north;
    output_pim.valid := false;
    undefine output_pim.class;
    candidate := C_PRE;

    for y : constraint do
      counter[y] := 0;
      ready[y] := true;
    endfor;
    for c : command_class do
      since[c] := saturation(c);
    endfor;
    quiet_wait := 0;

    for a : command_class do
      for b : command_class do
        assert linked(a, b) =
          exists y : constraint do from_class(y, a) & to_class(y, b) endexists
          "class links disagree with the constraint table";
      endfor;
    endfor;
    permit := decision();
  end;
endruleset;

-- CLOCK

-- Traffic 0 is a cycle without a normal command, 1 to 12 give class and phase.
function traffic_class(traffic : 1..12) : command_class;
begin
  switch (traffic - 1) / 2
    case 0: return C_ACT;
    case 1: return C_PRE;
    case 2: return C_REF;
    case 3: return C_MRS;
    case 4: return C_RD;
  endswitch;
  return C_WR;
end;

-- One firing is one clk_dfi edge. The stall input stands for every other
-- reason to hold the candidate back, including larger values of the
-- constraints that are not watched.
ruleset traffic : 0..12; stall : boolean; pick : 0..4 do
  rule "clk_dfi edge"
    (!permit -> !stall) &
    (permit & !stall -> pick < followers(candidate)) &
    (!permit | stall -> pick = 0)
  ==>
  var
    issue : boolean;
    load : -1..3;
    next_count : -1..3;
  begin
    issue := permit & !stall;

    if permit | north.valid | output_normal.valid then
      quiet_wait := 0;
    elsif quiet_wait < 3 then
      quiet_wait := quiet_wait + 1;
    endif;

    for x : constraint do
      load := output_load(x);
      next_count := counter[x] - 1;
      if next_count < 0 then
        next_count := 0;
      endif;
      if !READY_FROM_NEXT_STATE then
        ready[x] := next_count <= 1;
      endif;
      if load >= 0 then
        next_count := load;
      endif;
      if READY_FROM_NEXT_STATE then
        ready[x] := next_count <= 1;
      endif;
      counter[x] := next_count;
    endfor;

    for c : command_class do
      since[c] := age_after_edge(c);
    endfor;

    output_normal.valid := north.valid;
    if north.valid then
      output_normal.class := north.class;
      output_normal.phase := north.phase;
    else
      undefine output_normal.class;
      undefine output_normal.phase;
    endif;

    if issue then
      output_pim.valid := true;
      output_pim.class := candidate;
      candidate := follower(candidate, pick);
    else
      output_pim.valid := false;
      undefine output_pim.class;
    endif;

    north.valid := traffic != 0;
    if traffic != 0 then
      north.class := traffic_class(traffic);
      north.phase := (traffic - 1) % 2;
    else
      undefine north.class;
      undefine north.phase;
    endif;

    permit := decision();
  end;
endruleset;

-- PROPERTIES

invariant "every PIM command meets every constraint"
  output_pim.valid -> output_meets();

invariant "the tracker never blocks what the reference allows"
  !permit -> !(slot_free(candidate) & reference_permits());

invariant "back-to-back PIM columns at tCCD = 1"
  !permit ->
    !(value(T_CCD) = 1 & output_pim.valid & is_column(output_pim.class) &
      is_column(candidate) & !north.valid & !output_normal.valid &
      reference_permits());

invariant "a quiet channel permits the candidate within three cycles"
  quiet_wait <= 2;
