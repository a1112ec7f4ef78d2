-- Register port handshake between reg_clk and clk, with both resets

const
  TAGS: 4;                  -- request identities in flight, for the ghost checks
  NO_DATA: TAGS;
  ACCESS_EDGES: 3;          -- clk edges from issue to completion (request stage, tile, ack stage)
  EXECUTE_AT: 1;            -- value of the access counter at the edge on which the tile acts
  REG_RESET_REG_EDGES: 2;   -- register-side reset length, reg_clk edges
  REG_RESET_CLK_EDGES: 5;   -- clk edges after the front end clears, ACCESS_EDGES + 2 at least
  CORE_RESET_CLK_EDGES: 2;  -- core reset length at the logic, clk edges
  RESET_BUDGET: 3;          -- reset assertions per path, so that liveness is checked after the last

type
  tag_t: 0..TAGS-1;
  data_t: 0..TAGS;
  master_t: enum { M_IDLE, M_REQ, M_DROP };
  front_t: enum { FE_IDLE, FE_WAIT, FE_ACK };
  core_t: enum { CM_IDLE, CM_BUSY };

var
  -- register-bus master
  m_state: master_t;
  m_tag: tag_t;
  m_write: boolean;
  next_tag: tag_t;
  reg_req: boolean;

  -- front end in reg_clk
  fe_state: front_t;
  req_level: boolean;
  reg_ack_q: boolean;
  done_meta: boolean;
  done_sync: boolean;
  cmd_tag: tag_t;           -- command register, not cleared by either reset
  cmd_write: boolean;
  reg_rdata: data_t;
  ack_tag: data_t;          -- ghost: the access whose done raised reg_ack

  -- core side in clk
  req_meta: boolean;        -- request synchronizer, not cleared by the core reset
  req_sync: boolean;
  cm_state: core_t;
  cm_count: 0..ACCESS_EDGES;
  cm_tag: tag_t;
  cm_write: boolean;
  done: boolean;            -- not cleared by the core reset
  done_tag: data_t;         -- ghost: the access that raised done
  rdata: data_t;            -- read-data register, no reset, loaded when an access ends

  -- resets
  reg_rst: boolean;
  core_rst: boolean;
  reg_rst_reg_edges: 0..REG_RESET_REG_EDGES;
  reg_rst_clk_edges: 0..REG_RESET_CLK_EDGES;
  core_rst_clk_edges: 0..CORE_RESET_CLK_EDGES;
  resets_left: 0..RESET_BUDGET;

  -- ghost bookkeeping per request identity
  executed: array [tag_t] of boolean;
  completed: array [tag_t] of boolean;
  reissue_ok: array [tag_t] of boolean;
  write_pending: boolean;
  cmd_age: 0..1;            -- clk edges since the command register changed
  rdata_age: 0..1;          -- reg_clk edges since the read-data register changed

function reg_ack(): boolean;
begin
  -- the flop is ANDed with the reset so that reg_ack is low in the first cycle of reset
  return reg_ack_q & !reg_rst;
end;

procedure forget_tag(t: tag_t);
begin
  executed[t] := false;
  completed[t] := false;
  reissue_ok[t] := false;
  if rdata = t then
    rdata := NO_DATA;
  end;
end;

startstate
begin
  m_state := M_IDLE;
  undefine m_tag;
  undefine m_write;
  next_tag := 0;
  reg_req := false;

  fe_state := FE_IDLE;
  req_level := false;
  reg_ack_q := false;
  done_meta := false;
  done_sync := false;
  cmd_tag := 0;
  cmd_write := false;
  undefine reg_rdata;
  undefine ack_tag;

  req_meta := false;
  req_sync := false;
  cm_state := CM_IDLE;
  undefine cm_count;
  undefine cm_tag;
  undefine cm_write;
  done := false;
  done_tag := NO_DATA;
  rdata := NO_DATA;

  reg_rst := false;
  core_rst := false;
  undefine reg_rst_reg_edges;
  undefine reg_rst_clk_edges;
  undefine core_rst_clk_edges;
  resets_left := RESET_BUDGET;

  for t: tag_t do
    executed[t] := false;
    completed[t] := false;
    reissue_ok[t] := false;
  end;
  write_pending := false;
  cmd_age := 1;
  rdata_age := 1;
end;

-- reg_clk rising edge, with the master's choice of a new request
ruleset start: boolean; write: boolean do
rule "reg_clk edge"
  (start | !write)
==>
var
  ack_seen: boolean;
  done_seen: boolean;
  req_seen: boolean;
begin
  ack_seen := reg_ack();
  done_seen := done_sync;
  req_seen := reg_req;

  if rdata_age < 1 then
    rdata_age := rdata_age + 1;
  end;

  if reg_rst then
    -- the bus master shares the register-side reset and abandons its request
    m_state := M_IDLE;
    undefine m_tag;
    undefine m_write;
    reg_req := false;
    fe_state := FE_IDLE;
    req_level := false;
    reg_ack_q := false;
    done_meta := false;
    done_sync := false;
    undefine reg_rdata;
    undefine ack_tag;
    if reg_rst_reg_edges < REG_RESET_REG_EDGES then
      reg_rst_reg_edges := reg_rst_reg_edges + 1;
    end;
  else

  -- done synchronizer
  done_meta := done;
  done_sync := done_meta;

  -- front end
  switch fe_state
  case FE_IDLE:
    if req_seen & !done_seen then
      cmd_tag := m_tag;
      cmd_write := m_write;
      cmd_age := 0;
      req_level := true;
      fe_state := FE_WAIT;
    end;
  case FE_WAIT:
    assert req_seen "request withdrawn before reg_ack";
    if done_seen then
      assert rdata_age >= 1 "read data captured while it changes";
      reg_ack_q := true;
      reg_rdata := rdata;
      ack_tag := done_tag;
      fe_state := FE_ACK;
    end;
  case FE_ACK:
    assert done_seen "done fell while the request level was high";
    if !req_seen then
      reg_ack_q := false;
      req_level := false;
      undefine reg_rdata;
      undefine ack_tag;
      fe_state := FE_IDLE;
    end;
  end;

  -- register-bus master
  switch m_state
  case M_IDLE:
    assert !ack_seen "reg_ack with no request";
    if start then
      assert !(cm_state = CM_BUSY & cm_tag = next_tag) "request identity still in the core";
      assert !(done & done_tag = next_tag) "request identity still in done";
      forget_tag(next_tag);
      m_tag := next_tag;
      m_write := write;
      next_tag := (next_tag + 1) % TAGS;
      reg_req := true;
      m_state := M_REQ;
    end;
  case M_REQ:
    if ack_seen then
      assert ack_tag = m_tag "reg_ack for another access";
      assert executed[m_tag] "reg_ack for an access that never executed";
      if !m_write then
        assert reg_rdata = m_tag "read returned data of another access";
      end;
      reg_req := false;
      m_state := M_DROP;
    end;
  case M_DROP:
    if !ack_seen then
      undefine m_tag;
      undefine m_write;
      m_state := M_IDLE;
    end;
  end;
  end;
end;
end;

-- clk rising edge
rule "clk edge"
  true
==>
var
  req_seen: boolean;
  finish: boolean;
begin
  req_seen := req_sync;
  finish := false;

  req_sync := req_meta;
  req_meta := req_level;
  if cmd_age < 1 then
    cmd_age := cmd_age + 1;
  end;
  -- count the register-side reset from the first reg_clk edge that cleared the front end
  if reg_rst & reg_rst_reg_edges > 0 & reg_rst_clk_edges < REG_RESET_CLK_EDGES then
    reg_rst_clk_edges := reg_rst_clk_edges + 1;
  end;

  if core_rst then
    if cm_state = CM_BUSY then
      for t: tag_t do
        if executed[t] & !completed[t] then
          reissue_ok[t] := true;
        end;
      end;
    end;
    cm_state := CM_IDLE;
    undefine cm_count;
    undefine cm_tag;
    undefine cm_write;
    write_pending := false;
    if core_rst_clk_edges < CORE_RESET_CLK_EDGES then
      core_rst_clk_edges := core_rst_clk_edges + 1;
    end;
  else
    switch cm_state
    case CM_IDLE:
      if req_seen & !done then
        assert cmd_age >= 1 "command sampled while it changes";
        cm_tag := cmd_tag;
        cm_write := cmd_write;
        cm_count := ACCESS_EDGES;
        cm_state := CM_BUSY;
        write_pending := cmd_write;
      end;
    case CM_BUSY:
      cm_count := cm_count - 1;
      if cm_count = EXECUTE_AT then
        assert !completed[cm_tag] "access executed again after it completed";
        assert !executed[cm_tag] | reissue_ok[cm_tag] "access executed twice";
        executed[cm_tag] := true;
        reissue_ok[cm_tag] := false;
        write_pending := false;
      end;
      if cm_count = 0 then
        finish := true;
      end;
    end;
  end;

  -- done falls when the synchronized request falls, and is not cleared by the core reset
  if finish then
    done := true;
    done_tag := cm_tag;
    completed[cm_tag] := true;
    if !cm_write then
      rdata := cm_tag;
      rdata_age := 0;
    end;
    cm_state := CM_IDLE;
    undefine cm_count;
    undefine cm_tag;
    undefine cm_write;
  elsif done & !req_seen then
    done := false;
    done_tag := NO_DATA;
  end;
end;

-- resets, each alone or overlapping, at any time
rule "register reset asserts"
  !reg_rst & resets_left > 0
==>
begin
  reg_rst := true;
  reg_rst_reg_edges := 0;
  reg_rst_clk_edges := 0;
  resets_left := resets_left - 1;
end;

rule "register reset ends"
  reg_rst & reg_rst_reg_edges = REG_RESET_REG_EDGES & reg_rst_clk_edges = REG_RESET_CLK_EDGES
==>
begin
  reg_rst := false;
  undefine reg_rst_reg_edges;
  undefine reg_rst_clk_edges;
end;

rule "core reset asserts"
  !core_rst & resets_left > 0
==>
begin
  core_rst := true;
  core_rst_clk_edges := 0;
  resets_left := resets_left - 1;
end;

rule "core reset ends"
  core_rst & core_rst_clk_edges = CORE_RESET_CLK_EDGES
==>
begin
  core_rst := false;
  undefine core_rst_clk_edges;
end;

invariant "reg_ack low in register-side reset"
  reg_rst -> !reg_ack();

liveness "every request is acknowledged"
  m_state != M_REQ;

liveness "a write in the core domain completes"
  !write_pending;

cover "read acknowledged" m_state = M_DROP & !m_write;
cover "access issued again after a core reset" cm_state = CM_BUSY & reissue_ok[cm_tag];
cover "write in the core during a register-side reset" reg_rst & cm_state = CM_BUSY & cm_write;
