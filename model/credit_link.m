-- Kaolin-SMU credit and response-buffer protocol, as messages between the pipelines, the top and the banks

const
  PIPES: 1;
  BANKS: 2;
  INGRESS_DEPTH: 2;
  QUEUE_DEPTH: 2;
  RSP_SLOTS: 2;
  RSP_BUFFER_DEPTH: 2;
  RESETS: 1;

  -- Set to true to let a pipeline keep its credits over a core reset.
  KEEP_CREDITS_OVER_RESET: false;

type
  pipe_t: 0..PIPES-1;
  bank_t: scalarset(BANKS);
  ingress_count_t: 0..INGRESS_DEPTH;
  queue_count_t: 0..QUEUE_DEPTH;
  slot_count_t: 0..RSP_SLOTS;
  buffer_count_t: 0..RSP_BUFFER_DEPTH;
  outstanding_t: 0..INGRESS_DEPTH + BANKS * (QUEUE_DEPTH + RSP_SLOTS + RSP_BUFFER_DEPTH);

  -- requests keep their bank from the pipeline to the ingress head
  bank_fifo_t: record
    count: ingress_count_t;
    slot: array[0..INGRESS_DEPTH-1] of bank_t;
  end;

var
  -- pipelines
  pipe_credits: array[pipe_t] of ingress_count_t;
  outstanding: array[pipe_t] of outstanding_t;

  -- pipeline link
  request_wire: array[pipe_t] of bank_fifo_t;
  credit_wire: array[pipe_t] of ingress_count_t;
  initial_credits: array[pipe_t] of ingress_count_t;

  -- top ingress and dispatch
  ingress: array[pipe_t] of bank_fifo_t;
  dispatch_counter: array[pipe_t] of array[bank_t] of queue_count_t;

  -- top to bank and back
  bank_wire: array[pipe_t] of array[bank_t] of queue_count_t;
  deq_wire: array[pipe_t] of array[bank_t] of queue_count_t;
  response_wire: array[pipe_t] of array[bank_t] of buffer_count_t;
  rsp_credit_wire: array[pipe_t] of array[bank_t] of buffer_count_t;

  -- banks, indexed by pipeline (port) first
  port_queue: array[pipe_t] of array[bank_t] of queue_count_t;
  reserved: array[pipe_t] of array[bank_t] of slot_count_t;
  rsp_counter: array[pipe_t] of array[bank_t] of buffer_count_t;

  -- top response buffers
  buffer: array[pipe_t] of array[bank_t] of buffer_count_t;

  resets_left: 0..RESETS;


procedure push(var fifo: bank_fifo_t; b: bank_t);
begin
  fifo.slot[fifo.count] := b;
  fifo.count := fifo.count + 1;
end;

procedure pop(var fifo: bank_fifo_t);
begin
  for i: 0..INGRESS_DEPTH-2 do
    if i + 1 < fifo.count then
      fifo.slot[i] := fifo.slot[i + 1];
    end;
  end;
  fifo.count := fifo.count - 1;
  undefine fifo.slot[fifo.count];
end;

procedure reset_link();
begin
  for p: pipe_t do
    if !KEEP_CREDITS_OVER_RESET then
      pipe_credits[p] := 0;
    end;
    outstanding[p] := 0;
    request_wire[p].count := 0;
    undefine request_wire[p].slot;
    credit_wire[p] := 0;
    initial_credits[p] := INGRESS_DEPTH;
    ingress[p].count := 0;
    undefine ingress[p].slot;
    for b: bank_t do
      dispatch_counter[p][b] := QUEUE_DEPTH;
      bank_wire[p][b] := 0;
      deq_wire[p][b] := 0;
      response_wire[p][b] := 0;
      rsp_credit_wire[p][b] := 0;
      port_queue[p][b] := 0;
      reserved[p][b] := 0;
      rsp_counter[p][b] := RSP_BUFFER_DEPTH;
      buffer[p][b] := 0;
    end;
  end;
end;

function in_banks(p: pipe_t): outstanding_t;
var total: outstanding_t;
begin
  total := 0;
  for b: bank_t do
    total := total + bank_wire[p][b] + port_queue[p][b] + reserved[p][b] + response_wire[p][b] + buffer[p][b];
  end;
  return total;
end;

procedure deliver(p: pipe_t; b: bank_t);
begin
  if outstanding[p] = 0 then
    error "response without an outstanding request";
  end;
  outstanding[p] := outstanding[p] - 1;
  if rsp_credit_wire[p][b] = RSP_BUFFER_DEPTH then
    error "response credit wire overflows";
  end;
  rsp_credit_wire[p][b] := rsp_credit_wire[p][b] + 1;
end;


startstate "after core reset"
  for p: pipe_t do
    pipe_credits[p] := 0;
  end;
  reset_link();
  resets_left := RESETS;
end;


-- pipeline side

ruleset p: pipe_t; b: bank_t do
  rule "pipeline sends a request"
    pipe_credits[p] > 0
  ==>
    pipe_credits[p] := pipe_credits[p] - 1;
    outstanding[p] := outstanding[p] + 1;
    if request_wire[p].count = INGRESS_DEPTH then
      error "request wire overflows";
    end;
    push(request_wire[p], b);
  end;
end;

ruleset p: pipe_t do
  rule "credit pulse reaches the pipeline"
    credit_wire[p] > 0
  ==>
    credit_wire[p] := credit_wire[p] - 1;
    if pipe_credits[p] = INGRESS_DEPTH then
      error "credit beyond the ingress depth";
    end;
    pipe_credits[p] := pipe_credits[p] + 1;
  end;

  rule "initial credit pulse"
    initial_credits[p] > 0
  ==>
    initial_credits[p] := initial_credits[p] - 1;
    credit_wire[p] := credit_wire[p] + 1;
  end;
end;


-- top ingress and dispatch

ruleset p: pipe_t do
  rule "request reaches the ingress queue"
    request_wire[p].count > 0
  ==>
    if ingress[p].count = INGRESS_DEPTH then
      error "request into a full ingress queue";
    end;
    push(ingress[p], request_wire[p].slot[0]);
    pop(request_wire[p]);
  end;

  rule "ingress head is dispatched"
    ingress[p].count > 0 & dispatch_counter[p][ingress[p].slot[0]] > 0
  ==>
  var b: bank_t;
  begin
    b := ingress[p].slot[0];
    pop(ingress[p]);
    dispatch_counter[p][b] := dispatch_counter[p][b] - 1;
    bank_wire[p][b] := bank_wire[p][b] + 1;
    credit_wire[p] := credit_wire[p] + 1;
  end;
end;

ruleset p: pipe_t; b: bank_t do
  rule "deq pulse reaches the dispatch counter"
    deq_wire[p][b] > 0
  ==>
    deq_wire[p][b] := deq_wire[p][b] - 1;
    if dispatch_counter[p][b] = QUEUE_DEPTH then
      error "queue credit beyond the queue depth";
    end;
    dispatch_counter[p][b] := dispatch_counter[p][b] + 1;
  end;
end;


-- bank

ruleset p: pipe_t; b: bank_t do
  rule "request reaches the port queue"
    bank_wire[p][b] > 0
  ==>
    bank_wire[p][b] := bank_wire[p][b] - 1;
    if port_queue[p][b] = QUEUE_DEPTH then
      error "request into a full port queue";
    end;
    port_queue[p][b] := port_queue[p][b] + 1;
  end;

  rule "port head is granted"
    port_queue[p][b] > 0 & reserved[p][b] < RSP_SLOTS
  ==>
    port_queue[p][b] := port_queue[p][b] - 1;
    reserved[p][b] := reserved[p][b] + 1;
    deq_wire[p][b] := deq_wire[p][b] + 1;
  end;

  rule "bank presents a response"
    reserved[p][b] > 0 & rsp_counter[p][b] > 0
  ==>
    reserved[p][b] := reserved[p][b] - 1;
    rsp_counter[p][b] := rsp_counter[p][b] - 1;
    response_wire[p][b] := response_wire[p][b] + 1;
  end;

  rule "response credit reaches the bank"
    rsp_credit_wire[p][b] > 0
  ==>
    rsp_credit_wire[p][b] := rsp_credit_wire[p][b] - 1;
    if rsp_counter[p][b] = RSP_BUFFER_DEPTH then
      error "response credit beyond the buffer depth";
    end;
    rsp_counter[p][b] := rsp_counter[p][b] + 1;
  end;
end;


-- top response buffers and collector

ruleset p: pipe_t; b: bank_t do
  rule "response enters its buffer"
    response_wire[p][b] > 0
  ==>
    response_wire[p][b] := response_wire[p][b] - 1;
    if buffer[p][b] = RSP_BUFFER_DEPTH then
      error "response into a full buffer";
    end;
    buffer[p][b] := buffer[p][b] + 1;
  end;

  rule "collector takes a response past the empty buffer"
    response_wire[p][b] > 0 & buffer[p][b] = 0
  ==>
    response_wire[p][b] := response_wire[p][b] - 1;
    deliver(p, b);
  end;

  rule "collector takes a buffered response"
    buffer[p][b] > 0
  ==>
    buffer[p][b] := buffer[p][b] - 1;
    deliver(p, b);
  end;
end;


-- core reset, which also clears the pipelines' side of the link

rule "core reset"
  resets_left > 0
==>
  resets_left := resets_left - 1;
  reset_link();
end;


-- every credit is somewhere, exactly once

invariant "pipeline credits are conserved"
  forall p: pipe_t do
    pipe_credits[p] + request_wire[p].count + ingress[p].count + credit_wire[p] + initial_credits[p]
      = INGRESS_DEPTH
  end;

invariant "queue credits are conserved"
  forall p: pipe_t do forall b: bank_t do
    dispatch_counter[p][b] + bank_wire[p][b] + port_queue[p][b] + deq_wire[p][b] = QUEUE_DEPTH
  end end;

invariant "response credits are conserved"
  forall p: pipe_t do forall b: bank_t do
    rsp_counter[p][b] + response_wire[p][b] + buffer[p][b] + rsp_credit_wire[p][b] = RSP_BUFFER_DEPTH
  end end;

invariant "every outstanding request is somewhere"
  forall p: pipe_t do
    outstanding[p] = request_wire[p].count + ingress[p].count + in_banks(p)
  end;

liveness "the link can always drain and return every credit"
  forall p: pipe_t do
    outstanding[p] = 0 & pipe_credits[p] = INGRESS_DEPTH
  end;
