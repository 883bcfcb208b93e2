-- Kaolin-SMU bank pipeline, cycle by cycle, against a one-at-a-time reference in grant order

const
  PORTS: 2;
  ENTRIES: 2;
  DEPTH: 2;
  VALUES: 2;
  OPERAND: 1;

  -- Each switch set to false removes one part of the design, so that the model shows the failure.
  CLEAR_QUEUED_ON_WRITE: true;
  CLEAR_CAPTURED_ON_WRITE: true;
  FORWARD_DISTANCE_2: true;

type
  port_t: 0..PORTS-1;
  entry_t: 0..ENTRIES-1;
  value_t: 0..VALUES-1;
  prog_t: 0..1;
  count_t: 0..DEPTH;
  ticket_t: 0..PORTS;

  -- ADD is "lo += opa, return old lo" (mergeable), SET is "lo := opa, return old lo", with opa = OPERAND
  word_t: enum { ADD, SET };

  request_t: record
    entry: entry_t;
    prog: prog_t;
    mergeable: boolean;
  end;

  port_state_t: record
    count: count_t;
    slot: array[0..DEPTH-1] of request_t;
    ticket: ticket_t;
  end;

  -- a granted group in the issue and read registers, in age order
  group_t: record
    valid: boolean;
    entry: entry_t;
    size: 1..2;
    word: word_t;
    data: value_t;
  end;

  result_t: record
    valid: boolean;
    entry: entry_t;
    value: value_t;
  end;

var
  mem: array[entry_t] of value_t;
  reference: array[entry_t] of value_t;
  table: array[prog_t] of word_t;

  ports: array[port_t] of port_state_t;
  older0: boolean;
  pointer: port_t;
  next_ticket: array[entry_t] of ticket_t;

  -- configuration register: a program write captured last cycle
  config_valid: boolean;
  config_prog: prog_t;
  config_word: word_t;

  -- stage registers
  issue: group_t;
  read: group_t;
  execute: result_t;
  writeback: result_t;


function other(p: port_t): port_t;
begin
  return 1 - p;
end;

function older(p: port_t): boolean;
begin
  if p = 0 then
    return older0;
  else
    return !older0;
  end;
end;

function add(a: value_t; b: value_t): value_t;
begin
  return (a + b) % VALUES;
end;

procedure clear_group(var g: group_t);
begin
  undefine g;
  g.valid := false;
end;

procedure clear_result(var r: result_t);
begin
  undefine r;
  r.valid := false;
end;

procedure pop(var s: port_state_t);
begin
  for i: 0..DEPTH-2 do
    if i + 1 < s.count then
      s.slot[i] := s.slot[i + 1];
    end;
  end;
  s.count := s.count - 1;
  undefine s.slot[s.count];
  undefine s.ticket;
end;


startstate "after bank reset"
  for e: entry_t do
    mem[e] := 0;
    reference[e] := 0;
    next_ticket[e] := 0;
  end;
  table[0] := ADD;
  table[1] := SET;
  for p: port_t do
    ports[p].count := 0;
    undefine ports[p].slot;
    undefine ports[p].ticket;
  end;
  older0 := true;
  pointer := 0;
  config_valid := false;
  undefine config_prog;
  undefine config_word;
  clear_group(issue);
  clear_group(read);
  clear_result(execute);
  clear_result(writeback);
end;


-- Inputs of one cycle: on each port none (0) or a request naming program 0 or 1 (1 or 2), on either
-- entry from port 0 and on entry 0 from port 1, whether program 0 is rewritten with the other word,
-- and whether port 0 has a free response slot. The slot is an input, so that every pattern of
-- response stalls on port 0 is covered.
ruleset in0: 0..2; entry0: entry_t; in1: 0..2; write: boolean; slot0: boolean do
  rule "clock"
    (in0 = 0 | ports[0].count < DEPTH) & (in1 = 0 | ports[1].count < DEPTH)
    & (in0 != 0 | entry0 = 0) & (slot0 | ports[0].count > 0)
  ==>
  var
    base: value_t;
    value: value_t;
    result: array[0..1] of value_t;
    next_execute: result_t;
    next_read: group_t;
    next_issue: group_t;
    granted: array[port_t] of boolean;
    free_slot: array[port_t] of boolean;
    order: array[0..1] of port_t;
    had_head: array[port_t] of boolean;
    new_head: array[port_t] of boolean;
    eligible: array[port_t] of boolean;
    chosen: port_t;
    found: boolean;
    cleared: boolean;
    cleared_prog: prog_t;
    incoming: request_t;
    served: array[entry_t] of 0..2;
    input: 0..2;
    p: port_t;
    e: entry_t;
  begin
    -- E stage: forwarding and ALU
    clear_result(next_execute);
    if read.valid then
      base := read.data;
      if writeback.valid & FORWARD_DISTANCE_2 then
        if writeback.entry = read.entry then
          base := writeback.value;
        end;
      end;
      if execute.valid then
        if execute.entry = read.entry then
          base := execute.value;
        end;
      end;
      result[0] := base;
      if read.size = 1 then
        if read.word = ADD then
          value := add(base, OPERAND);
        else
          value := OPERAND;
        end;
      else
        -- a merged group applies its folded operand once
        if read.word = ADD then
          result[1] := add(base, OPERAND);
          value := add(base, add(OPERAND, OPERAND));
        else
          result[1] := base;
          value := add(OPERAND, OPERAND);
        end;
      end;

      -- The reference applies the group one request at a time, with the program of its grant, in the
      -- same order as the grants, because the pipeline keeps that order.
      for i: 0..1 do
        if i < read.size then
          if result[i] != reference[read.entry] then
            error "a requester's result differs from the one-at-a-time reference";
          end;
          if read.word = ADD then
            reference[read.entry] := add(reference[read.entry], OPERAND);
          else
            reference[read.entry] := OPERAND;
          end;
        end;
      end;
      if value != reference[read.entry] then
        error "entry value differs from the one-at-a-time reference";
      end;
      next_execute.valid := true;
      next_execute.entry := read.entry;
      next_execute.value := value;
    end;

    -- R stage: memory read
    clear_group(next_read);
    if issue.valid then
      next_read := issue;
      next_read.data := mem[issue.entry];
    end;

    -- A stage: configuration first, else the port heads
    clear_group(next_issue);
    free_slot[0] := slot0;
    free_slot[1] := true;
    for f: entry_t do
      served[f] := 0;
    end;
    for q: port_t do
      granted[q] := false;
      had_head[q] := ports[q].count > 0;
    end;
    cleared := false;
    if config_valid then
      cleared := true;
      cleared_prog := config_prog;
      if CLEAR_QUEUED_ON_WRITE then
        for q: port_t do
          for i: 0..DEPTH-1 do
            if i < ports[q].count then
              if ports[q].slot[i].prog = config_prog then
                ports[q].slot[i].mergeable := false;
              end;
            end;
          end;
        end;
      end;
    else
      for q: port_t do
        eligible[q] := had_head[q] & free_slot[q];
        if eligible[q] & had_head[other(q)] then
          if ports[other(q)].slot[0].entry = ports[q].slot[0].entry & older(other(q)) then
            eligible[q] := false;
          end;
        end;
      end;
      found := false;
      if eligible[pointer] then
        chosen := pointer;
        found := true;
      elsif eligible[other(pointer)] then
        chosen := other(pointer);
        found := true;
      end;
      if found then
        p := chosen;
        e := ports[p].slot[0].entry;
        next_issue.valid := true;
        next_issue.entry := e;
        next_issue.word := table[ports[p].slot[0].prog];
        next_issue.size := 1;
        order[0] := p;
        order[1] := other(p);
        granted[p] := true;
        if had_head[other(p)] & ports[p].slot[0].mergeable then
          if ports[other(p)].slot[0].entry = e & ports[other(p)].slot[0].prog = ports[p].slot[0].prog
             & ports[other(p)].slot[0].mergeable & free_slot[other(p)] then
            next_issue.size := 2;
            granted[other(p)] := true;
          end;
        end;

        -- head order on the entry
        for i: 0..1 do
          if i < next_issue.size then
            if ports[order[i]].ticket != i then
              error "granted out of head order on one entry";
            end;
            served[e] := served[e] + 1;
          end;
        end;
        pointer := other(p);
      end;
    end;

    -- granted heads leave
    for q: port_t do
      if granted[q] then
        pop(ports[q]);
      end;
    end;

    -- capture into the port registers, with the class from the table before this cycle's write
    for q: port_t do
      if q = 0 then
        input := in0;
        incoming.entry := entry0;
      else
        input := in1;
        incoming.entry := 0;
      end;
      if input != 0 then
        incoming.prog := input - 1;
        incoming.mergeable := table[incoming.prog] = ADD;
        if cleared & CLEAR_CAPTURED_ON_WRITE then
          if incoming.prog = cleared_prog then
            incoming.mergeable := false;
          end;
        end;
        if ports[q].count = DEPTH then
          error "request to a full port";
        end;
        ports[q].slot[ports[q].count] := incoming;
        ports[q].count := ports[q].count + 1;
      end;
    end;

    -- Tickets count from the oldest head of each entry, so they stay small. The heads that remain
    -- move up by the number served, and the new heads take the next tickets, port 0 first.
    for q: port_t do
      new_head[q] := (granted[q] | !had_head[q]) & ports[q].count > 0;
      if ports[q].count > 0 & !new_head[q] then
        ports[q].ticket := ports[q].ticket - served[ports[q].slot[0].entry];
      end;
    end;
    for f: entry_t do
      next_ticket[f] := next_ticket[f] - served[f];
    end;
    for q: port_t do
      if new_head[q] then
        e := ports[q].slot[0].entry;
        ports[q].ticket := next_ticket[e];
        next_ticket[e] := next_ticket[e] + 1;
      end;
    end;

    -- age order of the heads
    if ports[0].count > 0 & ports[1].count > 0 then
      if new_head[0] & !new_head[1] then
        older0 := false;
      elsif new_head[1] & !new_head[0] then
        older0 := true;
      elsif new_head[0] & new_head[1] then
        older0 := true;
      end;
    else
      older0 := true;
    end;

    -- W stage: write back
    if execute.valid then
      mem[execute.entry] := execute.value;
    end;
    writeback := execute;
    execute := next_execute;
    read := next_read;
    issue := next_issue;

    -- program table written at the grant
    if config_valid then
      table[config_prog] := config_word;
    end;
    if write then
      config_valid := true;
      config_prog := 0;
      if table[0] = ADD then
        config_word := SET;
      else
        config_word := ADD;
      end;
    else
      config_valid := false;
      undefine config_prog;
      undefine config_word;
    end;
  end;
end;


invariant "reference and memory agree when the pipeline is empty"
  (!execute.valid)
  -> forall f: entry_t do mem[f] = reference[f] end;

liveness "every queued request can be answered"
  ports[0].count = 0 & ports[1].count = 0 & !issue.valid & !read.valid & !execute.valid;
