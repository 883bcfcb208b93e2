#!/usr/bin/env python3
# Kaolin-SMU reference model: programs, merge rule, cycle model of a bank and the top

import collections
import os
import re

MASK = 0xFFFFFFFF
PACKAGE_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "smu_pkg.sv")


def read_package(path=PACKAGE_PATH):
    with open(path) as source:
        text = source.read()
    values = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text):
        values[name] = int(value)
    for name, value in re.findall(r"localparam\s+logic\s*\[\d+:0\]\s*(\w+)\s*=\s*\d+'d(\d+)\s*;", text):
        values[name] = int(value)
    return values


PKG = read_package()
PIPES = PKG["PIPES"]
BANKS = PKG["BANKS"]
QUEUE_DEPTH = PKG["QUEUE_DEPTH"]
INGRESS_DEPTH = PKG["INGRESS_DEPTH"]
RSP_QUEUE_DEPTH = PKG["RSP_QUEUE_DEPTH"]
RSP_BUFFER_DEPTH = PKG["RSP_BUFFER_DEPTH"]
ENTRY_WIDTH = PKG["ENTRY_WIDTH"]

COND_ALWAYS = PKG["COND_ALWAYS"]
COND_NEVER = PKG["COND_NEVER"]
COND_EQ = PKG["COND_EQ"]
COND_NE = PKG["COND_NE"]
COND_ULT = PKG["COND_ULT"]
COND_UGE = PKG["COND_UGE"]
COND_SLT = PKG["COND_SLT"]
COND_SGE = PKG["COND_SGE"]

UPD_KEEP = PKG["UPD_KEEP"]
UPD_SET = PKG["UPD_SET"]
UPD_ADD = PKG["UPD_ADD"]
UPD_SUB = PKG["UPD_SUB"]
UPD_UMIN = PKG["UPD_UMIN"]
UPD_UMAX = PKG["UPD_UMAX"]
UPD_OR = PKG["UPD_OR"]
UPD_AND = PKG["UPD_AND"]
UPD_XOR = PKG["UPD_XOR"]
UPD_CLEAR = PKG["UPD_CLEAR"]

RET_OLD_LO = PKG["RET_OLD_LO"]
RET_OLD_HI = PKG["RET_OLD_HI"]
RET_NEW_LO = PKG["RET_NEW_LO"]
RET_NEW_HI = PKG["RET_NEW_HI"]
RET_COND = PKG["RET_COND"]

CFG_PROG_WRITE = PKG["CFG_PROG_WRITE"]
CFG_READ = PKG["CFG_READ"]
CFG_WRITE_LO = PKG["CFG_WRITE_LO"]
CFG_WRITE_HI = PKG["CFG_WRITE_HI"]

MERGE_UPDATES = (UPD_ADD, UPD_UMIN, UPD_UMAX, UPD_OR)
STRICT_KEEP = (UPD_KEEP,)
WIDE_KEEP = (UPD_KEEP,) + tuple(range(10, 16))

# bank pipeline offsets from the grant cycle
RESPONSE_READY = 4
READ_BEAT_FIRST = 4
# top pipeline offsets
PIN_TO_BANK = 2
CREDIT_PULSE_DELAY = 2


# program word

FIELDS = (
    ("cond", PKG["PW_COND_LSB"], 3),
    ("cond_half", PKG["PW_COND_HALF"], 1),
    ("cond_operand", PKG["PW_COND_OPERAND"], 1),
    ("lo_true", PKG["PW_LO_TRUE_LSB"], 4),
    ("lo_false", PKG["PW_LO_FALSE_LSB"], 4),
    ("hi_true", PKG["PW_HI_TRUE_LSB"], 4),
    ("hi_false", PKG["PW_HI_FALSE_LSB"], 4),
    ("lo_operand", PKG["PW_LO_OPERAND"], 1),
    ("hi_operand", PKG["PW_HI_OPERAND"], 1),
    ("ret", PKG["PW_RET_LSB"], 3),
)


def program_word(**values):
    word = 0
    for name, lsb, width in FIELDS:
        value = values.pop(name, 0)
        assert 0 <= value < (1 << width), (name, value)
        word |= value << lsb
    assert not values, values
    return word


def decode(word):
    return {name: (word >> lsb) & ((1 << width) - 1) for name, lsb, width in FIELDS}


PROG_UNLOADED = program_word(cond=COND_NEVER, ret=RET_OLD_LO)
assert PROG_UNLOADED == 0x00000001


# program semantics

def signed(value):
    return value - (1 << 32) if value & 0x80000000 else value


def condition(code, x, y):
    if code == COND_ALWAYS:
        return True
    if code == COND_NEVER:
        return False
    if code == COND_EQ:
        return x == y
    if code == COND_NE:
        return x != y
    if code == COND_ULT:
        return x < y
    if code == COND_UGE:
        return x >= y
    if code == COND_SLT:
        return signed(x) < signed(y)
    return signed(x) >= signed(y)


def update(code, half, operand):
    if code == UPD_SET:
        return operand
    if code == UPD_ADD:
        return (half + operand) & MASK
    if code == UPD_SUB:
        return (half - operand) & MASK
    if code == UPD_UMIN:
        return min(half, operand)
    if code == UPD_UMAX:
        return max(half, operand)
    if code == UPD_OR:
        return half | operand
    if code == UPD_AND:
        return half & operand
    if code == UPD_XOR:
        return half ^ operand
    if code == UPD_CLEAR:
        return 0
    return half


def returned(code, lo, hi, new_lo, new_hi, holds):
    if code == RET_OLD_LO:
        return lo
    if code == RET_OLD_HI:
        return hi
    if code == RET_NEW_LO:
        return new_lo
    if code == RET_NEW_HI:
        return new_hi
    if code == RET_COND:
        return int(holds)
    return 0


def execute(word, lo, hi, opa, opb):
    fields = decode(word)
    x = hi if fields["cond_half"] else lo
    y = opb if fields["cond_operand"] else opa
    holds = condition(fields["cond"], x, y)
    lo_value = opb if fields["lo_operand"] else opa
    hi_value = opb if fields["hi_operand"] else opa
    lo_code = fields["lo_true"] if holds else fields["lo_false"]
    hi_code = fields["hi_true"] if holds else fields["hi_false"]
    new_lo = update(lo_code, lo, lo_value)
    new_hi = update(hi_code, hi, hi_value)
    return new_lo, new_hi, returned(fields["ret"], lo, hi, new_lo, new_hi, holds)


def mergeable(word, keep_codes=STRICT_KEEP):
    fields = decode(word)
    if fields["cond"] != COND_ALWAYS:
        return False
    lo_merge = fields["lo_true"] in MERGE_UPDATES
    hi_merge = fields["hi_true"] in MERGE_UPDATES
    lo_keep = fields["lo_true"] in keep_codes
    hi_keep = fields["hi_true"] in keep_codes
    return (lo_merge and hi_keep) or (hi_merge and lo_keep)


def merged_outcome(word, lo, hi, operands):
    # Fold the operands first and apply each prefix to the old half once, as the conflict unit does.
    fields = decode(word)
    on_lo = fields["lo_true"] in MERGE_UPDATES
    code = fields["lo_true"] if on_lo else fields["hi_true"]
    select = fields["lo_operand"] if on_lo else fields["hi_operand"]
    base = lo if on_lo else hi
    results = []
    prefix = None
    for opa, opb in operands:
        value = opb if select else opa
        old = base if prefix is None else update(code, base, prefix)
        prefix = value if prefix is None else update(code, prefix, value)
        new = update(code, base, prefix)
        if on_lo:
            results.append(returned(fields["ret"], old, hi, new, hi, True))
        else:
            results.append(returned(fields["ret"], lo, old, lo, new, True))
    if on_lo:
        return new, hi, results
    return lo, new, results


# bank cycle model

class Request:
    def __init__(self, port, entry, prog, opa, opb, tag, cycle=None):
        self.port = port
        self.entry = entry
        self.prog = prog
        self.opa = opa & MASK
        self.opb = opb & MASK
        self.tag = tag
        self.presented = cycle
        self.mergeable = False
        self.head_since = None
        self.granted = None
        self.result = None
        self.response_cycle = None

    def age(self):
        return (self.head_since, self.port)


class ConfigOp:
    def __init__(self, op, addr, wdata=0, bank=0):
        self.op = op
        self.addr = addr
        self.wdata = wdata & MASK
        self.bank = bank


class ModelError(Exception):
    pass


class Bank:
    def __init__(self, pointer=0, keep_codes=STRICT_KEEP, depth=QUEUE_DEPTH, bank_id=0):
        self.bank_id = bank_id
        self.depth = depth
        self.keep_codes = keep_codes
        self.pointer = pointer
        self.cycle = 0
        self.programs = {}
        self.entries = {}
        self.ports = [[] for _ in range(PIPES)]
        self.reserved = [0] * PIPES
        self.response_queues = [collections.deque() for _ in range(PIPES)]
        self.credits = [RSP_BUFFER_DEPTH] * PIPES
        self.config_register = None
        self.deq_next = [False] * PIPES
        self.read_beats = {}
        self.grants = []
        self.credit_stalls = []
        self.slot_stalls = []

    def program(self, number):
        return self.programs.get(number, PROG_UNLOADED)

    def entry(self, index):
        if index not in self.entries:
            raise ModelError("bank %d entry %d used before it was set" % (self.bank_id, index))
        return self.entries[index]

    def idle(self):
        return (not any(self.ports) and not any(self.response_queues) and self.config_register is None
                and not any(self.deq_next) and not self.read_beats)

    def older(self, first, second):
        return first.age() < second.age()

    def step(self, requests=(), config=None, credit_pulses=()):
        cycle = self.cycle
        deq = self.deq_next
        self.deq_next = [False] * PIPES
        table = dict(self.programs)

        # queue heads
        heads = []
        for storage in self.ports:
            if storage:
                if storage[0].head_since is None:
                    storage[0].head_since = cycle
                heads.append(storage[0])

        # configuration grant, ahead of every port
        granted_config = self.config_register
        self.config_register = config
        cleared_program = None
        if granted_config is not None:
            self.grant_config(granted_config, cycle)
            if granted_config.op == CFG_PROG_WRITE:
                cleared_program = granted_config.addr & 0xF
                for storage in self.ports:
                    for request in storage:
                        if request.prog == cleared_program:
                            request.mergeable = False
        else:
            self.arbitrate(heads, cycle)

        # responses leave while the counter allows
        responses = [None] * PIPES
        for port in range(PIPES):
            queue = self.response_queues[port]
            if queue and queue[0].response_ready <= cycle:
                if self.credits[port] > 0:
                    request = queue.popleft()
                    request.response_cycle = cycle
                    responses[port] = request
                    self.credits[port] -= 1
                    self.reserved[port] -= 1
                else:
                    self.credit_stalls.append((cycle, port))
        for port in credit_pulses:
            self.credits[port] += 1
            if self.credits[port] > RSP_BUFFER_DEPTH:
                raise ModelError("bank %d port %d: response credit above %d in cycle %d"
                                 % (self.bank_id, port, RSP_BUFFER_DEPTH, cycle))

        # capture into the port registers
        for request in requests:
            request.presented = cycle
            request.mergeable = mergeable(table.get(request.prog, PROG_UNLOADED), self.keep_codes)
            if request.prog == cleared_program:
                request.mergeable = False
            self.ports[request.port].append(request)
        for port, storage in enumerate(self.ports):
            if len(storage) > self.depth:
                raise ModelError("bank %d port %d overflows in cycle %d" % (self.bank_id, port, cycle))

        beat = self.read_beats.pop(cycle, None)
        self.cycle += 1
        return deq, responses, beat

    def grant_config(self, config, cycle):
        if config.op == CFG_PROG_WRITE:
            self.programs[config.addr & 0xF] = config.wdata
            return
        if config.bank != self.bank_id:
            return
        lo, hi = self.entries.get(config.addr, (None, None))
        if config.op == CFG_READ:
            self.read_beats[cycle + READ_BEAT_FIRST] = lo
            self.read_beats[cycle + READ_BEAT_FIRST + 1] = hi
        elif config.op == CFG_WRITE_LO:
            self.entries[config.addr] = (config.wdata, hi if hi is not None else 0)
        else:
            self.entries[config.addr] = (lo if lo is not None else 0, config.wdata)

    def eligible(self, head, heads):
        if self.reserved[head.port] >= RSP_QUEUE_DEPTH:
            return False
        return not any(other is not head and other.entry == head.entry and self.older(other, head)
                       for other in heads)

    def arbitrate(self, heads, cycle):
        by_port = {head.port: head for head in heads}
        for head in heads:
            if self.reserved[head.port] >= RSP_QUEUE_DEPTH:
                self.slot_stalls.append((cycle, head.port))
        chosen = None
        for offset in range(PIPES):
            port = (self.pointer + offset) % PIPES
            head = by_port.get(port)
            if head is not None and self.eligible(head, heads):
                chosen = head
                break
        if chosen is None:
            return

        # younger heads on the entry join while they match
        group = [chosen]
        if chosen.mergeable:
            younger = sorted((h for h in heads if h.entry == chosen.entry and self.older(chosen, h)),
                             key=Request.age)
            for head in younger:
                if (head.prog == chosen.prog and head.mergeable
                        and self.reserved[head.port] < RSP_QUEUE_DEPTH):
                    group.append(head)
                else:
                    break
        self.pointer = (chosen.port + 1) % PIPES
        self.apply(group, cycle)

    def apply(self, group, cycle):
        word = self.program(group[0].prog)
        lo, hi = self.entry(group[0].entry)
        start = (lo, hi)
        for request in group:
            lo, hi, request.result = execute(word, lo, hi, request.opa, request.opb)
        if len(group) > 1:
            if not mergeable(word, self.keep_codes):
                raise ModelError("cycle %d: merge under program word %08x, which is not mergeable"
                                 % (cycle, word))
            folded_lo, folded_hi, folded = merged_outcome(word, start[0], start[1],
                                                          [(r.opa, r.opb) for r in group])
            assert (folded_lo, folded_hi) == (lo, hi), "merged entry differs from one-at-a-time"
            assert folded == [r.result for r in group], "merged results differ from one-at-a-time"
        self.entries[group[0].entry] = (lo, hi)
        for request in group:
            request.granted = cycle
            request.response_ready = cycle + RESPONSE_READY
            self.reserved[request.port] += 1
            self.response_queues[request.port].append(request)
            self.deq_next[request.port] = True
            self.ports[request.port].remove(request)
        self.grants.append((cycle, group[0].entry, [(r.port, r.tag) for r in group]))


# case stimulus

class Case:
    def __init__(self, name, level):
        assert level in ("bank", "top")
        self.name = name
        self.level = level
        self.programs = []
        self.inits = []
        self.requests = []
        self.program_writes = []
        self.holds = []
        self.credit_delays = (1, 2, 3)
        self.next_tag = [0] * PIPES

    def prog(self, number, word):
        self.programs.append((number, word & MASK))

    def init(self, index, lo, hi):
        self.inits.append((index, lo & MASK, hi & MASK))

    def req(self, cycle, port, index, prog, opa=0, opb=0, tag=None):
        if tag is None:
            tag = self.next_tag[port]
            self.next_tag[port] += 1
        assert 0 <= tag < 256
        self.requests.append((cycle, port, index, prog, opa & MASK, opb & MASK, tag))
        return tag

    def progwrite(self, cycle, number, word):
        assert self.level == "bank"
        self.program_writes.append((cycle, number, word & MASK))

    def hold(self, port, first, last):
        assert self.level == "bank"
        self.holds.append((port, first, last))

    def last_cycle(self):
        cycles = [r[0] for r in self.requests] + [w[0] for w in self.program_writes]
        return max(cycles) if cycles else 0


class Outcome:
    def __init__(self):
        self.responses = {}
        self.entries = {}
        self.grants = []
        self.slot_stalls = []
        self.credit_stalls = []
        self.requests = []

    def expected(self):
        return (tuple(sorted(self.responses.items())), tuple(sorted(self.entries.items())))


class CreditDriver:
    # One pulse a cycle and port. Pulses that fall in a hold window wait and leave one a cycle after it.
    def __init__(self, holds, delay):
        self.holds = holds
        self.delay = delay
        self.pending = [collections.deque() for _ in range(PIPES)]

    def pulses(self, cycle):
        out = []
        for port in range(PIPES):
            held = any(p == port and first <= cycle <= last for p, first, last in self.holds)
            if self.pending[port] and self.pending[port][0] <= cycle and not held:
                self.pending[port].popleft()
                out.append(port)
        return out

    def record(self, cycle, responses):
        for port in range(PIPES):
            if responses[port] is not None:
                self.pending[port].append(cycle + self.delay)


def check_programs(case, banned):
    loaded = {number for number, _ in case.programs}
    for number in loaded:
        if number in banned:
            raise ModelError("%s: loads program %d, which is kept unloaded" % (case.name, number))
    for _, number, _ in case.program_writes:
        if number in banned:
            raise ModelError("%s: writes program %d, which is kept unloaded" % (case.name, number))
    for request in case.requests:
        if request[3] not in loaded and request[3] not in banned:
            raise ModelError("%s: program %d is used but not loaded by the case" % (case.name, request[3]))


def check_tags(case):
    seen = set()
    for request in case.requests:
        key = (request[1], request[6])
        if key in seen:
            raise ModelError("%s: tag %d repeats on port %d" % (case.name, request[6], request[1]))
        seen.add(key)


def run_bank(case, pointer=0, credit_delay=1, keep_codes=STRICT_KEEP, limit=2000):
    bank = Bank(pointer=pointer, keep_codes=keep_codes)
    for number, word in case.programs:
        bank.programs[number] = word
    for index, lo, hi in case.inits:
        bank.entries[index] = (lo, hi)
    check_tags(case)

    by_cycle = collections.defaultdict(list)
    for cycle, port, index, prog, opa, opb, tag in case.requests:
        assert 0 <= index < (1 << ENTRY_WIDTH)
        by_cycle[cycle].append(Request(port, index, prog, opa, opb, tag))
    writes = {}
    for cycle, number, word in case.program_writes:
        if cycle in writes:
            raise ModelError("%s: two program writes in cycle %d" % (case.name, cycle))
        writes[cycle] = ConfigOp(CFG_PROG_WRITE, number, word)
    driver = CreditDriver(case.holds, credit_delay)

    # sender counters as the top keeps them
    counters = [QUEUE_DEPTH] * PIPES
    deq_history = []
    outcome = Outcome()
    last = case.last_cycle()
    cycle = 0
    while True:
        if cycle >= 2:
            for port, pulse in enumerate(deq_history[cycle - 2]):
                counters[port] += pulse
        presented = sorted(by_cycle.get(cycle, []), key=lambda r: r.port)
        ports_seen = set()
        for request in presented:
            if request.port in ports_seen:
                raise ModelError("%s: two requests on port %d in cycle %d" % (case.name, request.port, cycle))
            ports_seen.add(request.port)
            if counters[request.port] <= 0:
                raise ModelError("%s: port %d has no queue credit in cycle %d" % (case.name, request.port, cycle))
            counters[request.port] -= 1
            outcome.requests.append(request)
        deq, responses, _ = bank.step(presented, writes.get(cycle), driver.pulses(cycle))
        driver.record(cycle, responses)
        deq_history.append(deq)
        for port, request in enumerate(responses):
            if request is not None:
                outcome.responses[(port, request.tag)] = request.result
        cycle += 1
        if cycle > last and bank.idle():
            break
        if cycle > limit:
            raise ModelError("%s: not idle after %d cycles" % (case.name, limit))
    outcome.entries = {index: bank.entries[index] for index, _, _ in case.inits}
    outcome.grants = bank.grants
    outcome.slot_stalls = bank.slot_stalls
    outcome.credit_stalls = bank.credit_stalls
    return outcome


def check_pipeline_credits(case):
    # Ingress never stalls in a top case, so every credit comes back 3 cycles after its request.
    credits = [INGRESS_DEPTH] * PIPES
    returns = collections.Counter()
    presented = collections.Counter()
    for pin, port, *_ in case.requests:
        returns[(pin + CREDIT_PULSE_DELAY + 1, port)] += 1
        presented[(pin, port)] += 1
    for cycle in range(case.last_cycle() + 1):
        for port in range(PIPES):
            credits[port] += returns[(cycle, port)]
            count = presented[(cycle, port)]
            if count > 1:
                raise ModelError("%s: two requests on pipeline %d in cycle %d" % (case.name, port, cycle))
            credits[port] -= count
            if credits[port] < 0:
                raise ModelError("%s: pipeline %d has no credit in cycle %d" % (case.name, port, cycle))


def run_top(case, pointers=(0,) * BANKS, keep_codes=STRICT_KEEP, limit=2000):
    banks = [Bank(pointer=pointers[b], keep_codes=keep_codes, bank_id=b) for b in range(BANKS)]
    for bank in banks:
        for number, word in case.programs:
            bank.programs[number] = word
    for index, lo, hi in case.inits:
        banks[index & 7].entries[index >> 3] = (lo, hi)
    check_tags(case)
    check_pipeline_credits(case)

    by_cycle = collections.defaultdict(list)
    for cycle, port, index, prog, opa, opb, tag in case.requests:
        assert 0 <= index < (1 << 13)
        request = Request(port, index >> 3, prog, opa, opb, tag)
        request.bank = index & 7
        by_cycle[cycle + PIN_TO_BANK].append(request)

    outcome = Outcome()
    last = case.last_cycle() + PIN_TO_BANK
    pulses_due = [set() for _ in range(BANKS)]
    in_flight = collections.defaultdict(list)
    cycle = 0
    while True:
        presented = by_cycle.get(cycle, [])
        collector = collections.defaultdict(list)
        for b, bank in enumerate(banks):
            mine = sorted((r for r in presented if r.bank == b), key=lambda r: r.port)

            # dispatch and response slots never run out
            for request in mine:
                live = [r for r in in_flight[(request.port, b)] if r.response_cycle is None]
                live.append(request)
                in_flight[(request.port, b)] = live
                if len(live) > QUEUE_DEPTH:
                    raise ModelError("%s: more than %d requests of pipeline %d in bank %d in cycle %d"
                                     % (case.name, QUEUE_DEPTH, request.port, b, cycle))
                outcome.requests.append(request)

            credit_pulses = [port for port in range(PIPES) if (cycle, port) in pulses_due[b]]
            _, responses, _ = bank.step(mine, None, credit_pulses)
            for port, request in enumerate(responses):
                if request is not None:
                    collector[port].append(b)
                    pulses_due[b].add((cycle + 1, port))
                    outcome.responses[(port, request.tag)] = request.result

        # one response a cycle reaches each collector
        for port, sources in collector.items():
            if len(sources) > 1:
                raise ModelError("%s: pipeline %d gets responses from banks %s in cycle %d"
                                 % (case.name, port, sources, cycle))
        cycle += 1
        if cycle > last and all(bank.idle() for bank in banks):
            break
        if cycle > limit:
            raise ModelError("%s: not idle after %d cycles" % (case.name, limit))

    for index, _, _ in case.inits:
        outcome.entries[index] = banks[index & 7].entries[index >> 3]
    for b, bank in enumerate(banks):
        outcome.grants += [(cycle, b, entry, group) for cycle, entry, group in bank.grants]
        outcome.credit_stalls += [(cycle, b, port) for cycle, port in bank.credit_stalls]
        outcome.slot_stalls += [(cycle, b, port) for cycle, port in bank.slot_stalls]
    if outcome.credit_stalls or outcome.slot_stalls:
        raise ModelError("%s: a response stall could change a grant at the top" % case.name)
    return outcome


def run(case, **options):
    if case.level == "bank":
        return run_bank(case, **options)
    return run_top(case, **options)


def robust_outcome(case, banned=()):
    # The bench cannot know the round-robin pointers at the start of a case, its own credit latency
    # is its choice, and codes 10 to 15 may or may not count as keep for the merge class. Expected
    # values are kept only when every such variant gives the same responses and entries.
    check_programs(case, banned)
    reference = run(case)
    if len(reference.responses) != len(case.requests):
        raise ModelError("%s: %d responses for %d requests" % (case.name, len(reference.responses), len(case.requests)))
    variants = []
    if case.level == "bank":
        for pointer in range(PIPES):
            for delay in case.credit_delays:
                for keep in (STRICT_KEEP, WIDE_KEEP):
                    variants.append(dict(pointer=pointer, credit_delay=delay, keep_codes=keep))
    else:
        for pointer in range(PIPES):
            for keep in (STRICT_KEEP, WIDE_KEEP):
                variants.append(dict(pointers=(pointer,) * BANKS, keep_codes=keep))
                variants.append(dict(pointers=tuple((pointer + b) % PIPES for b in range(BANKS)),
                                     keep_codes=keep))
    for options in variants:
        other = run(case, **options)
        if other.expected() != reference.expected():
            raise ModelError("%s: outcome depends on %s" % (case.name, options))
    return reference
