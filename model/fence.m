-- SETTINGS

const
  ROGUE_SCHEDULER : false;  -- true: scheduler outputs and commands are unconstrained

-- TYPES

type
  sequencer_phase : enum {
    SEQ_IDLE, SEQ_WAIT_ACK,
    SEQ_ENTER_PREA, SEQ_ENTER_MRS, SEQ_REOPEN, SEQ_RUN,
    SEQ_EXIT_PREA, SEQ_EXIT_MRS, SEQ_EXIT_DRAIN,
    SEQ_GRANTED, SEQ_RELEASE_WAIT, SEQ_LOST
  };
  scheduler_phase : enum { SCH_OWN, SCH_FENCED, SCH_YIELD_WAIT, SCH_GRANTED };
  exit_reason : enum { EXIT_RELEASE, EXIT_YIELD };
  dram_mode : enum { MODE_NORMAL, MODE_PIM };
  bank_state : enum { BANKS_CLOSED, BANKS_PIM_ROW, BANKS_OTHER_ROW };
  pim_command : enum { PIM_ACT, PIM_COLUMN, PIM_REGISTER_WRITE, PIM_PRE };
  normal_command : enum { NORMAL_NONE, NORMAL_ACT, NORMAL_PRE, NORMAL_REF };

-- STATE

var
  seq : record
    phase : sequencer_phase;
    req : boolean;
    grant : boolean;
    ack_seen : boolean;
    yield_seen : boolean;
    work : boolean;         -- descriptor queue not empty
    reason : exit_reason;   -- defined during the exit only
    resume_row : boolean;   -- row to reopen on the next entry
    row_open : boolean;     -- defined from the entry MRS to the exit PREA
  end;

  sch : record
    phase : scheduler_phase;  -- undefined for a rogue scheduler
    ack : boolean;
    yield_req : boolean;
    command : normal_command; -- travels with ack and yield_req
    req_seen : boolean;
    grant_seen : boolean;
  end;

  dram : record
    mode : dram_mode;
    banks : bank_state;
    windows : boolean;  -- some timing window still running
  end;

  protocol_error : boolean;   -- FENCE_ERRORS is non-zero
  stray_in_window : boolean;  -- a normal command arrived while the DRAM was the sequencer's

-- FUNCTIONS

-- Each side may change its outputs only after the other side has sampled
-- the previous change. This is the one-place register of the wire bundle.
function sequencer_settled() : boolean;
begin
  return sch.req_seen = seq.req & sch.grant_seen = seq.grant;
end;

function scheduler_settled() : boolean;
begin
  return seq.ack_seen = sch.ack & seq.yield_seen = sch.yield_req &
         sch.command = NORMAL_NONE;
end;

function sequencer_holds() : boolean;
begin
  switch seq.phase
    case SEQ_ENTER_PREA, SEQ_ENTER_MRS, SEQ_REOPEN, SEQ_RUN,
         SEQ_EXIT_PREA, SEQ_EXIT_MRS, SEQ_EXIT_DRAIN:
      return true;
  else
    return false;
  endswitch;
end;

function scheduler_may_issue() : boolean;
begin
  return sch.phase = SCH_OWN | sch.phase = SCH_GRANTED;
end;

function dram_clean() : boolean;
begin
  return dram.mode = MODE_NORMAL & dram.banks = BANKS_CLOSED & !dram.windows;
end;

-- The sequencer stops at once, as if the DRAM had been taken, and enters
-- again with PREA and MRS when ack returns.
procedure lose_dram();
begin
  protocol_error := true;  -- ack dropped while the sequencer holds the DRAM
  if seq.phase = SEQ_RUN then
    seq.resume_row := seq.row_open;
  endif;
  undefine seq.reason;
  undefine seq.row_open;
  seq.phase := SEQ_LOST;
end;

procedure issue_prea();
begin
  assert !dram.windows "sequencer command inside a timing window";
  dram.banks := BANKS_CLOSED;
  dram.windows := true;
end;

-- START

startstate "released"
begin
  seq.phase := SEQ_IDLE;
  seq.req := false;
  seq.grant := false;
  seq.ack_seen := false;
  seq.yield_seen := false;
  seq.work := false;
  undefine seq.reason;
  undefine seq.resume_row;
  undefine seq.row_open;

  if ROGUE_SCHEDULER then
    undefine sch.phase;
  else
    sch.phase := SCH_OWN;
  endif;
  sch.ack := false;
  sch.yield_req := false;
  sch.command := NORMAL_NONE;
  sch.req_seen := false;
  sch.grant_seen := false;

  dram.mode := MODE_NORMAL;
  dram.banks := BANKS_CLOSED;
  dram.windows := false;

  protocol_error := false;
  stray_in_window := false;
end;

-- WIRES

-- The sequencer checks every input change against its own outputs and
-- counts what it does not expect. Apart from the loss of ack it never
-- changes course on such a change.
rule "sequencer samples the scheduler"
  !scheduler_settled()
==>
begin
  if sch.ack & !seq.ack_seen & !seq.req then
    protocol_error := true;  -- ack without req
  endif;
  if sch.yield_req & !sch.ack & !(seq.yield_seen & !seq.ack_seen) then
    protocol_error := true;  -- yield_req without ack
  endif;
  if sch.yield_req & !seq.yield_seen & seq.grant then
    protocol_error := true;  -- yield_req raised again before grant fell
  endif;
  if !sch.yield_req & seq.yield_seen & seq.req & !seq.grant then
    protocol_error := true;  -- yield_req withdrawn before an answer
  endif;

  -- A stray command is counted and passes on, but the abstract DRAM does not
  -- take it, because its state after a scheduler protocol error is not defined.
  if sch.command != NORMAL_NONE then
    if sch.ack & !seq.grant then
      protocol_error := true;  -- normal command while fenced
    endif;
    if sequencer_holds() | dram.mode = MODE_PIM then
      stray_in_window := true;
    else
      switch sch.command
        case NORMAL_ACT:
          dram.banks := BANKS_OTHER_ROW;
        case NORMAL_PRE:
          dram.banks := BANKS_CLOSED;
        case NORMAL_REF:
      endswitch;
      dram.windows := true;
    endif;
    sch.command := NORMAL_NONE;
  endif;

  seq.ack_seen := sch.ack;
  seq.yield_seen := sch.yield_req;
  if sequencer_holds() & !seq.ack_seen then
    lose_dram();
  endif;
end;

rule "scheduler samples the sequencer"
  !sequencer_settled()
==>
begin
  sch.req_seen := seq.req;
  sch.grant_seen := seq.grant;
end;

rule "timing windows expire"
  dram.windows
==>
begin
  dram.windows := false;
end;

-- SEQUENCER REQUEST AND RELEASE

rule "descriptor arrives"
  !seq.work
==>
begin
  seq.work := true;
end;

rule "sequencer raises req"
  seq.phase = SEQ_IDLE & seq.work & !seq.ack_seen & sequencer_settled()
==>
begin
  seq.req := true;
  seq.phase := SEQ_WAIT_ACK;
end;

rule "sequencer sees ack"
  seq.phase = SEQ_WAIT_ACK & seq.ack_seen
==>
begin
  seq.resume_row := false;
  seq.phase := SEQ_ENTER_PREA;
end;

rule "sequencer sees ack fall"
  seq.phase = SEQ_RELEASE_WAIT & !seq.ack_seen
==>
begin
  seq.phase := SEQ_IDLE;
end;

-- Re-entry after a grant can find ack already low.
rule "sequencer loses the DRAM"
  sequencer_holds() & !seq.ack_seen
==>
begin
  lose_dram();
end;

rule "sequencer sees ack again"
  seq.phase = SEQ_LOST & seq.ack_seen
==>
begin
  seq.phase := SEQ_ENTER_PREA;
end;

-- SEQUENCER ENTRY

rule "entry PREA"
  seq.phase = SEQ_ENTER_PREA & seq.ack_seen & !dram.windows
==>
begin
  issue_prea();
  seq.phase := SEQ_ENTER_MRS;
end;

rule "entry MRS"
  seq.phase = SEQ_ENTER_MRS & seq.ack_seen & !dram.windows
==>
begin
  assert dram.banks = BANKS_CLOSED "MRS with a bank open";
  dram.mode := MODE_PIM;
  dram.windows := true;
  seq.row_open := false;
  if seq.resume_row then
    seq.phase := SEQ_REOPEN;
  else
    seq.phase := SEQ_RUN;
  endif;
end;

rule "reopen the interrupted row"
  seq.phase = SEQ_REOPEN & seq.ack_seen & !dram.windows
==>
begin
  assert dram.mode = MODE_PIM "PIM activate outside PIM mode";
  assert dram.banks = BANKS_CLOSED "activate with a bank open";
  dram.banks := BANKS_PIM_ROW;
  dram.windows := true;
  seq.row_open := true;
  seq.phase := SEQ_RUN;
end;

-- SEQUENCER RUN

ruleset command : pim_command do
  rule "PIM command"
    seq.phase = SEQ_RUN & seq.ack_seen & seq.work & !seq.yield_seen &
    !dram.windows &
    (command = PIM_ACT -> !seq.row_open) &
    (command = PIM_COLUMN | command = PIM_PRE -> seq.row_open)
  ==>
  begin
    assert dram.mode = MODE_PIM "PIM command outside PIM mode";
    switch command
      case PIM_ACT:
        assert dram.banks = BANKS_CLOSED "activate with a bank open";
        dram.banks := BANKS_PIM_ROW;
        seq.row_open := true;
      case PIM_COLUMN:
        assert dram.banks = BANKS_PIM_ROW "column without the PIM row open";
      case PIM_PRE:
        dram.banks := BANKS_CLOSED;
        seq.row_open := false;
      case PIM_REGISTER_WRITE:
    endswitch;
    dram.windows := true;
  end;
endruleset;

rule "descriptor queue drains"
  seq.phase = SEQ_RUN & seq.work
==>
begin
  seq.work := false;
end;

rule "sequencer releases"
  seq.phase = SEQ_RUN & seq.ack_seen & !seq.work & !seq.yield_seen
==>
begin
  seq.reason := EXIT_RELEASE;
  seq.resume_row := false;
  seq.phase := SEQ_EXIT_PREA;
end;

-- A yield is taken at any command boundary from the entry PREA on. A row
-- still to be reopened stays marked for the next entry.
rule "sequencer yields"
  (seq.phase = SEQ_ENTER_PREA | seq.phase = SEQ_ENTER_MRS |
   seq.phase = SEQ_REOPEN | seq.phase = SEQ_RUN) &
  seq.ack_seen & seq.yield_seen
==>
begin
  if seq.phase = SEQ_RUN then
    seq.resume_row := seq.row_open;
  endif;
  seq.reason := EXIT_YIELD;
  seq.phase := SEQ_EXIT_PREA;
end;

-- SEQUENCER EXIT

rule "exit PREA"
  seq.phase = SEQ_EXIT_PREA & seq.ack_seen & !dram.windows
==>
begin
  issue_prea();
  undefine seq.row_open;
  seq.phase := SEQ_EXIT_MRS;
end;

rule "exit MRS"
  seq.phase = SEQ_EXIT_MRS & seq.ack_seen & !dram.windows
==>
begin
  assert dram.banks = BANKS_CLOSED "MRS with a bank open";
  dram.mode := MODE_NORMAL;
  dram.windows := true;
  seq.phase := SEQ_EXIT_DRAIN;
end;

rule "exit done"
  seq.phase = SEQ_EXIT_DRAIN & seq.ack_seen & !dram.windows &
  sequencer_settled()
==>
begin
  assert dram_clean() "DRAM handed back unclean";
  if seq.reason = EXIT_RELEASE then
    seq.req := false;
    undefine seq.resume_row;
    seq.phase := SEQ_RELEASE_WAIT;
  else
    seq.grant := true;
    seq.phase := SEQ_GRANTED;
  endif;
  undefine seq.reason;
end;

rule "sequencer sees yield_req fall"
  seq.phase = SEQ_GRANTED & !seq.yield_seen & sequencer_settled()
==>
begin
  seq.grant := false;
  seq.phase := SEQ_ENTER_PREA;
end;

-- SCHEDULER

ruleset command : normal_command do
  rule "normal command"
    command != NORMAL_NONE & scheduler_settled() &
    (ROGUE_SCHEDULER | scheduler_may_issue()) &
    (command = NORMAL_PRE | dram.banks = BANKS_CLOSED | ROGUE_SCHEDULER)
  ==>
  begin
    sch.command := command;
  end;
endruleset;

rule "scheduler acks"
  !ROGUE_SCHEDULER & sch.phase = SCH_OWN &
  sch.req_seen & !sch.grant_seen & scheduler_settled()
==>
begin
  sch.ack := true;
  sch.phase := SCH_FENCED;
end;

rule "scheduler takes the DRAM back"
  !ROGUE_SCHEDULER & sch.phase = SCH_FENCED &
  !sch.req_seen & scheduler_settled()
==>
begin
  assert dram_clean() "scheduler regains an unclean DRAM";
  sch.ack := false;
  sch.phase := SCH_OWN;
end;

rule "scheduler raises yield_req"
  !ROGUE_SCHEDULER & sch.phase = SCH_FENCED &
  sch.req_seen & !sch.grant_seen & scheduler_settled()
==>
begin
  sch.yield_req := true;
  sch.phase := SCH_YIELD_WAIT;
end;

rule "scheduler sees grant"
  !ROGUE_SCHEDULER & sch.phase = SCH_YIELD_WAIT & sch.grant_seen
==>
begin
  assert dram_clean() "scheduler regains an unclean DRAM";
  sch.phase := SCH_GRANTED;
end;

rule "scheduler sees release instead of grant"
  !ROGUE_SCHEDULER & sch.phase = SCH_YIELD_WAIT &
  !sch.req_seen & scheduler_settled()
==>
begin
  assert dram_clean() "scheduler regains an unclean DRAM";
  sch.ack := false;
  sch.yield_req := false;
  sch.phase := SCH_OWN;
end;

rule "scheduler drops yield_req"
  !ROGUE_SCHEDULER & sch.phase = SCH_GRANTED & scheduler_settled()
==>
begin
  sch.yield_req := false;
  sch.phase := SCH_FENCED;
end;

ruleset ack : boolean; yield_req : boolean do
  rule "rogue scheduler outputs"
    ROGUE_SCHEDULER & scheduler_settled() &
    (ack != sch.ack | yield_req != sch.yield_req)
  ==>
  begin
    sch.ack := ack;
    sch.yield_req := yield_req;
  end;
endruleset;

-- PROPERTIES

invariant "never both parties issue"
  ROGUE_SCHEDULER | !(sequencer_holds() & scheduler_may_issue());

invariant "PIM mode only while the DRAM is the sequencer's"
  dram.mode = MODE_PIM -> sequencer_holds() | seq.phase = SEQ_LOST;

invariant "a conforming scheduler never trips the error counter"
  ROGUE_SCHEDULER | !protocol_error;

invariant "every stray command is counted"
  stray_in_window -> protocol_error;

liveness "req is acknowledged"
  seq.phase != SEQ_WAIT_ACK;

liveness "yield_req is answered"
  ROGUE_SCHEDULER | sch.phase != SCH_YIELD_WAIT;

liveness "grant is returned"
  seq.phase != SEQ_GRANTED;

liveness "sequencer returns to idle"
  seq.phase = SEQ_IDLE;
