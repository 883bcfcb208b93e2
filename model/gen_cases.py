#!/usr/bin/env python3
# Directed cases for the bank and top testbenches, expected values from smu_model

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from smu_model import (  # noqa: E402
    BANKS, MASK, PIPES,
    COND_ALWAYS, COND_NEVER, COND_EQ, COND_NE, COND_ULT, COND_UGE, COND_SLT, COND_SGE,
    UPD_KEEP, UPD_SET, UPD_ADD, UPD_SUB, UPD_UMIN, UPD_UMAX, UPD_OR, UPD_AND, UPD_XOR, UPD_CLEAR,
    RET_OLD_LO, RET_OLD_HI, RET_NEW_LO, RET_NEW_HI, RET_COND,
    Case, ModelError, program_word, robust_outcome,
)

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
BANK_FILE = os.path.join(ROOT, "tests", "cases", "bank_cases.mem")
TOP_FILE = os.path.join(ROOT, "tests", "cases", "top_cases.mem")
SEED = 20261223
MAX_WORDS = 65536

# Programs 14 and 15 are never loaded by either file, so they stay unloaded from the core reset on.
UNLOADED = (14, 15)

# record types
REC_END = 0
REC_PROG = 1
REC_INIT = 2
REC_REQ = 3
REC_EXPECT_RSP = 4
REC_EXPECT_ENTRY = 5
REC_HOLD_CREDIT = 6
REC_PROGWRITE = 7
REC_CASE = 8

EDGES = (0x00000000, 0x00000001, 0x7FFFFFFF, 0x80000000, 0x80000001, 0xFFFFFFFE, 0xFFFFFFFF, 0x0000FFFF)
COND_NAMES = {COND_ALWAYS: "always", COND_NEVER: "never", COND_EQ: "eq", COND_NE: "ne",
              COND_ULT: "ult", COND_UGE: "uge", COND_SLT: "slt", COND_SGE: "sge"}
UPDATE_NAMES = {UPD_KEEP: "keep", UPD_SET: "set", UPD_ADD: "add", UPD_SUB: "sub", UPD_UMIN: "umin",
                UPD_UMAX: "umax", UPD_OR: "or", UPD_AND: "and", UPD_XOR: "xor", UPD_CLEAR: "clear"}
MERGE_OPS = (UPD_ADD, UPD_UMIN, UPD_UMAX, UPD_OR)


# common programs

def update_program(half, code, ret, operand=0):
    if half == "lo":
        return program_word(cond=COND_ALWAYS, lo_true=code, lo_operand=operand, ret=ret)
    return program_word(cond=COND_ALWAYS, hi_true=code, hi_operand=operand, ret=ret)


ADD_LO_OLD = update_program("lo", UPD_ADD, RET_OLD_LO)
ADD_LO_NEW = update_program("lo", UPD_ADD, RET_NEW_LO)
SET_LO_OLD = update_program("lo", UPD_SET, RET_OLD_LO)
READ_LO = program_word(cond=COND_ALWAYS, ret=RET_OLD_LO)
BOTH_ADD = program_word(cond=COND_ALWAYS, lo_true=UPD_ADD, hi_true=UPD_ADD, hi_operand=1, ret=RET_OLD_LO)


class Builder:
    # Gives each case fresh entries and keeps the level's index form (bank entry or unit index).
    def __init__(self, level):
        self.level = level
        self.cases = []
        self.next_entry = 0

    def case(self, name):
        case = Case(name, self.level)
        self.cases.append(case)
        return case

    def index(self, bank=0):
        entry = self.next_entry % 1024
        self.next_entry += 1
        if self.level == "bank":
            return entry
        return (entry << 3) | bank

    def entry(self, case, lo, hi=0, bank=0):
        index = self.index(bank)
        case.init(index, lo, hi)
        return index


def spread(builder, case, items, banks=BANKS):
    # One request a cycle over the ports in turn, each to its own entry, banks rotating at the top.
    for number, (prog, lo, hi, opa, opb) in enumerate(items):
        port = number % PIPES
        bank = (number // PIPES) % banks
        index = builder.entry(case, lo, hi, bank)
        case.req(number, port, index, prog, opa, opb)


# directed cases: review findings

def fill_response_slots(builder, case, port, hold_last):
    # Seven grants with the credits held leave all five slots of the port taken from cycle 8.
    case.prog(13, READ_LO)
    case.hold(port, 0, hold_last)
    for cycle in range(7):
        index = builder.entry(case, 0x100 + cycle, 0)
        case.req(cycle, port, index, 13)


def check_slot_stall(outcome, port, cycle):
    assert (cycle, port) in outcome.slot_stalls, "port %d is not stalled on its slots in cycle %d" % (port, cycle)


def dr1_cases(builder):
    checks = []
    for full_port, ports in ((0, (0, 1)), (0, (0, 1, 2, 3)), (1, (0, 1, 2)), (0, (0, 2)), (2, (1, 2, 3))):
        case = builder.case("DR-1 same cycle, port %d response queue full, ports %s" % (full_port, ports))
        fill_response_slots(builder, case, full_port, 14)
        case.prog(5, ADD_LO_OLD)
        index = builder.entry(case, 10, 0)
        for step, port in enumerate(ports):
            case.req(7, port, index, 5, step + 1)
        checks.append((case, full_port, 8))

    for full_port in (0, None):
        name = "DR-1 set between two adds, same cycle" + (", port 0 full" if full_port is not None else "")
        case = builder.case(name)
        if full_port is not None:
            fill_response_slots(builder, case, full_port, 14)
        case.prog(5, ADD_LO_OLD)
        case.prog(6, SET_LO_OLD)
        index = builder.entry(case, 10, 0)
        case.req(7, 0, index, 5, 1)
        case.req(7, 1, index, 6, 5)
        case.req(7, 2, index, 5, 2)
        if full_port is not None:
            checks.append((case, full_port, 8))

    for stagger in (1, 2, 3):
        case = builder.case("DR-1 staggered set behind a blocked add, %d cycles" % stagger)
        fill_response_slots(builder, case, 0, 16)
        case.prog(5, ADD_LO_OLD)
        case.prog(6, SET_LO_OLD)
        index = builder.entry(case, 10, 0)
        case.req(7, 0, index, 5, 1)
        case.req(7 + stagger, 1, index, 6, 5)
        case.req(7, 2, index, 5, 2)
        case.req(7 + stagger, 3, index, 5, 4)
        checks.append((case, 0, 8))

    for stagger in (1, 2):
        case = builder.case("DR-1 staggered adds around a set, %d cycles, port 0 full" % stagger)
        fill_response_slots(builder, case, 0, 16)
        case.prog(5, ADD_LO_OLD)
        case.prog(6, SET_LO_OLD)
        index = builder.entry(case, 10, 0)
        case.req(7, 1, index, 6, 5)
        case.req(7 + stagger, 0, index, 5, 1)
        case.req(7 + stagger, 2, index, 5, 2)
        checks.append((case, 0, 8 + stagger))
    return checks


def dr2_cases(builder):
    # Program 5 adds to lo. The pair on ports 0 and 1 is presented in cycle 3 and merges in cycle 4
    # unless the write comes first. The write is presented in each cycle from 0 to 7.
    rewrites = (
        ("set lo", SET_LO_OLD),
        ("max lo", update_program("lo", UPD_UMAX, RET_NEW_LO)),
        ("add hi", update_program("hi", UPD_ADD, RET_NEW_HI)),
        ("add lo, return new", ADD_LO_NEW),
        ("sub lo", update_program("lo", UPD_SUB, RET_NEW_LO)),
    )
    for label, word in rewrites:
        for write_cycle in range(8):
            case = builder.case("DR-2 rewrite of program 5 to %s in cycle %d" % (label, write_cycle))
            case.prog(5, ADD_LO_OLD)
            index = builder.entry(case, 100, 200)
            case.req(3, 0, index, 5, 7, 1)
            case.req(3, 1, index, 5, 9, 2)
            case.req(3, 2, index, 5, 11, 3)
            case.progwrite(write_cycle, 5, word)

    # a longer window: the pair waits behind two older heads on its entry
    for write_cycle in range(0, 10):
        case = builder.case("DR-2 rewrite to set lo in cycle %d, pair behind older heads" % write_cycle)
        case.prog(5, ADD_LO_OLD)
        case.prog(6, BOTH_ADD)
        index = builder.entry(case, 100, 200)
        case.req(0, 2, index, 6, 1, 1)
        case.req(0, 3, index, 6, 2, 2)
        case.req(1, 2, index, 6, 3, 3)
        case.req(2, 0, index, 5, 7, 0)
        case.req(2, 1, index, 5, 9, 0)
        case.progwrite(write_cycle, 5, SET_LO_OLD)


def case3_cases(builder):
    # The write is granted in cycle k + 1, exactly when the pair is captured.
    for label, word in (("set lo", SET_LO_OLD), ("xor lo", update_program("lo", UPD_XOR, RET_NEW_LO)),
                        ("or hi", update_program("hi", UPD_OR, RET_OLD_HI))):
        for write_cycle in (2, 5):
            case = builder.case("capture during the program write's grant, %s, write in cycle %d"
                                % (label, write_cycle))
            case.prog(7, update_program("lo", UPD_ADD, RET_NEW_LO))
            index = builder.entry(case, 0xFFFFFFF0, 0x10)
            for port in range(PIPES):
                case.req(write_cycle + 1, port, index, 7, 0x11 * (port + 1), 0x22)
            case.progwrite(write_cycle, 7, word)


def dr3_cases(builder):
    # Updates to one entry granted 1 to 4 cycles apart, from one port and from two.
    for distance in (1, 2, 3, 4):
        case = builder.case("DR-3 one port, distance %d" % distance)
        case.prog(3, ADD_LO_OLD)
        case.prog(4, BOTH_ADD)
        index = builder.entry(case, 0xFFFFFFFE, 0x7FFFFFFF)
        for step in range(5 if builder.level == "bank" else 4):
            case.req(step * distance, 0, index, 3 if step % 2 else 4, 1, 1)

        case = builder.case("DR-3 two ports, distance %d" % distance)
        case.prog(3, ADD_LO_OLD)
        case.prog(4, program_word(cond=COND_ULT, lo_true=UPD_ADD, lo_false=UPD_SET, hi_true=UPD_XOR,
                                  hi_false=UPD_KEEP, hi_operand=1, ret=RET_OLD_LO))
        index = builder.entry(case, 5, 0xA5A5A5A5)
        for step in range(6):
            case.req(step * distance, step % 2, index, 3 + step % 2, 0x1000, 0xFF)

    for pattern in ((1, 2), (2, 1), (1, 3), (3, 1), (2, 2), (1, 4), (4, 1)):
        case = builder.case("DR-3 mixed distances %s" % (pattern,))
        case.prog(3, ADD_LO_NEW)
        case.prog(4, update_program("hi", UPD_SUB, RET_NEW_HI))
        index = builder.entry(case, 0, 0)
        other = builder.entry(case, 50, 60, bank=1)
        cycle = 0
        for step in range(6 if builder.level == "bank" else 4):
            case.req(cycle, 0, index, 3 + step % 2, step + 1, 0)
            case.req(cycle, 1, other, 3, 1, 0)
            cycle += pattern[step % 2]


def dr11_cases(builder):
    case = builder.case("DR-11 overwrite of a set entry")
    case.prog(2, SET_LO_OLD)
    case.prog(3, update_program("hi", UPD_SET, RET_OLD_HI))
    case.prog(4, program_word(cond=COND_ALWAYS, lo_true=UPD_SET, hi_true=UPD_SET, lo_operand=0,
                              hi_operand=1, ret=RET_NEW_HI))
    first = builder.entry(case, 10, 0)
    second = builder.entry(case, 0xF0F0F0F0, 0x0F0F0F0F)
    third = builder.entry(case, 0xFFFFFFFF, 0xFFFFFFFF)
    case.req(0, 0, first, 2, 5)
    case.req(0, 1, second, 3, 0, 0x00FF00FF)
    case.req(1, 2, third, 4, 0x12345678, 0x0)
    case.req(6, 0, first, 2, 0)
    case.req(7, 1, second, 3, 0, 0)
    case.req(8, 2, third, 4, 1, 2)


def case1_cases(builder):
    # Port 0 holds a request to X with "set lo to 5" on E behind it. Port 1's "add 1, return new lo"
    # on E becomes a head first, so it goes first and returns 1, and E ends at 5.
    set5 = SET_LO_OLD
    add1 = ADD_LO_NEW
    if builder.level == "bank":
        case = builder.case("head order: port 1 ahead of port 0's queued set, cfg stall")
        case.prog(2, set5)
        case.prog(3, add1)
        case.prog(4, READ_LO)
        x = builder.entry(case, 0x55, 0)
        e = builder.entry(case, 0, 0)
        case.req(0, 0, x, 4)
        case.req(1, 0, e, 2, 5)
        case.req(2, 1, e, 3, 1)
        for cycle in range(3):
            case.progwrite(cycle, 12, READ_LO)

        case = builder.case("head order: port 1 ahead of port 0's queued set, port 0 full")
        fill_response_slots(builder, case, 0, 12)
        case.prog(2, set5)
        case.prog(3, add1)
        case.prog(4, READ_LO)
        x = builder.entry(case, 0x55, 0)
        e = builder.entry(case, 0, 0)
        case.req(7, 0, x, 4)
        case.req(8, 0, e, 2, 5)
        case.req(9, 1, e, 3, 1)

    # X is busy with two older heads from ports 2 and 3
    for late in (0, 1):
        case = builder.case("head order: port 1 and port 0's queued set, port 1 %d cycle later" % late)
        case.prog(2, set5)
        case.prog(3, add1)
        case.prog(4, BOTH_ADD)
        x = builder.entry(case, 0x55, 0)
        e = builder.entry(case, 0, 0)
        case.req(0, 2, x, 4, 1, 1)
        case.req(0, 3, x, 4, 1, 1)
        case.req(1, 0, x, 4, 1, 1)
        case.req(2, 0, e, 2, 5)
        case.req(2 + late, 1, e, 3, 1)


def counterexample_cases(builder):
    # Stimulus of the bank pipeline model's counterexamples, found with one part of the design switched
    # off. Program 5 starts as "lo += opa" and is rewritten with "lo := opa", both returning old lo.
    traces = (
        ("queued class not cleared", [(0, 0, 0), (0, 1, 0)], [(0, SET_LO_OLD)]),
        ("captured class not cleared", [(0, 1, 0), (1, 0, 0), (1, 1, 0)], [(0, SET_LO_OLD)]),
        ("no forwarding at distance 2", [(0, 0, 0), (0, 1, 0), (1, 1, 0)], [(0, SET_LO_OLD), (2, ADD_LO_OLD)]),
    )
    for label, requests, writes in traces:
        case = builder.case("bank pipeline model counterexample, %s" % label)
        case.prog(5, ADD_LO_OLD)
        index = builder.entry(case, 0, 0)
        for cycle, port, _ in requests:
            case.req(cycle, port, index, 5, 1)
        for cycle, word in writes:
            case.progwrite(cycle, 5, word)


# programs over their codes

def condition_cases(builder):
    rng = random.Random(SEED + 1)
    for code in sorted(COND_NAMES):
        for half in (0, 1):
            for operand in (0, 1):
                case = builder.case("condition %s on %s against %s" % (
                    COND_NAMES[code], ("lo", "hi")[half], ("opa", "opb")[operand]))
                word = program_word(cond=code, cond_half=half, cond_operand=operand, lo_true=UPD_SET,
                                    lo_false=UPD_XOR, hi_true=UPD_ADD, hi_false=UPD_SUB, lo_operand=1,
                                    hi_operand=0, ret=RET_COND)
                case.prog(1, word)
                items = []
                pairs = [(a, b) for a in EDGES for b in EDGES if a == b or rng.random() < 0.3]
                for x, y in pairs[:16]:
                    other = rng.getrandbits(32)
                    lo, hi = (x, other) if half == 0 else (other, x)
                    opa, opb = (y, rng.getrandbits(32)) if operand == 0 else (rng.getrandbits(32), y)
                    items.append((1, lo, hi, opa, opb))
                spread(builder, case, items)


def update_cases(builder):
    rng = random.Random(SEED + 2)
    operand_pairs = [(h, v) for h in EDGES for v in EDGES]
    for code in range(16):
        for half in ("lo", "hi"):
            for branch in ("true", "false"):
                case = builder.case("update %s on %s, %s branch" % (UPDATE_NAMES.get(code, "code %d" % code),
                                                                      half, branch))
                fields = {"cond": COND_ALWAYS if branch == "true" else COND_NEVER}
                fields["%s_%s" % (half, branch)] = code
                fields["%s_operand" % half] = 1
                fields["ret"] = RET_NEW_LO if half == "lo" else RET_NEW_HI
                case.prog(1, program_word(**fields))
                picks = rng.sample(operand_pairs, 12) if code < 10 else rng.sample(operand_pairs, 4)
                items = []
                for h, v in picks:
                    other = rng.getrandbits(32)
                    lo, hi = (h, other) if half == "lo" else (other, h)
                    items.append((1, lo, hi, rng.getrandbits(32), v))
                spread(builder, case, items)

    case = builder.case("update both halves with opa and opb")
    for number, (lo_code, hi_code) in enumerate(((UPD_ADD, UPD_SUB), (UPD_SUB, UPD_ADD), (UPD_XOR, UPD_AND),
                                                (UPD_UMIN, UPD_UMAX), (UPD_OR, UPD_CLEAR), (UPD_SET, UPD_SET))):
        case.prog(number + 1, program_word(cond=COND_ALWAYS, lo_true=lo_code, hi_true=hi_code,
                                           lo_operand=number % 2, hi_operand=1 - number % 2, ret=RET_NEW_HI))
    items = []
    for step in range(24):
        items.append((1 + step % 6, rng.choice(EDGES), rng.choice(EDGES), rng.choice(EDGES), rng.choice(EDGES)))
    spread(builder, case, items)


def return_cases(builder):
    rng = random.Random(SEED + 3)
    for ret in range(8):
        case = builder.case("returned value code %d" % ret)
        case.prog(1, program_word(cond=COND_ALWAYS, lo_true=UPD_ADD, hi_true=UPD_XOR, hi_operand=1, ret=ret))
        case.prog(2, program_word(cond=COND_NE, cond_half=1, cond_operand=1, lo_true=UPD_SUB, lo_false=UPD_CLEAR,
                                  hi_true=UPD_SET, hi_false=UPD_KEEP, ret=ret))
        items = []
        for step in range(8):
            items.append((1 + step % 2, rng.getrandbits(32), rng.choice(EDGES), rng.choice(EDGES),
                          rng.choice((0, rng.getrandbits(32)))))
        spread(builder, case, items)


# merges

def merge_cases(builder):
    rng = random.Random(SEED + 4)
    port_sets = {2: ((0, 1), (1, 3), (2, 3)), 3: ((0, 1, 2), (1, 2, 3), (0, 2, 3)), 4: ((0, 1, 2, 3),)}
    for count in (2, 3, 4):
        for code in MERGE_OPS:
            for half in ("lo", "hi"):
                for ports in port_sets[count]:
                    ret = rng.choice((RET_OLD_LO, RET_NEW_LO)) if half == "lo" else rng.choice((RET_OLD_HI, RET_NEW_HI))
                    case = builder.case("merge of %d, %s on %s, ports %s" % (count, UPDATE_NAMES[code], half, ports))
                    case.prog(9, update_program(half, code, ret, operand=rng.getrandbits(1)))
                    bank = rng.randrange(BANKS)
                    index = builder.entry(case, rng.choice(EDGES), rng.choice(EDGES), bank)
                    for port in ports:
                        case.req(1, port, index, 9, rng.choice(EDGES + (rng.getrandbits(32),)),
                                 rng.choice(EDGES + (rng.getrandbits(32),)))
                    # a second round at distance 1 and a third at distance 2
                    for port in ports:
                        case.req(2, port, index, 9, rng.getrandbits(32), rng.getrandbits(32))
                    for port in ports:
                        case.req(4, port, index, 9, rng.getrandbits(32), rng.getrandbits(32))

    for code in MERGE_OPS:
        case = builder.case("hot entry, %s on lo from four ports, eight rounds" % UPDATE_NAMES[code])
        case.prog(9, update_program("lo", code, RET_OLD_LO))
        index = builder.entry(case, 0xFFFFFFF8, 3)
        for round_number in range(8):
            for port in range(PIPES):
                case.req(round_number * 2, port, index, 9, round_number * 4 + port + 1, 0)


def merge_break_cases(builder):
    other_number = "same word under another program number"
    breaks = (
        ("different operation", update_program("lo", UPD_UMAX, RET_NEW_LO)),
        ("other half", update_program("hi", UPD_ADD, RET_NEW_HI)),
        (other_number, ADD_LO_NEW),
        ("non-mergeable", SET_LO_OLD),
    )
    for label, word in breaks:
        for position in (1, 2):
            case = builder.case("merge broken by %s at position %d" % (label, position))
            case.prog(9, ADD_LO_NEW)
            case.prog(10, word)
            index = builder.entry(case, 40, 50)
            for port in range(PIPES):
                case.req(1, port, index, 10 if port == position else 9, port + 1, 0)

    if builder.level == "bank":
        for full_port in (1, 2, 3):
            case = builder.case("merge broken by a full response queue on port %d" % full_port)
            fill_response_slots(builder, case, full_port, 14)
            case.prog(9, ADD_LO_NEW)
            index = builder.entry(case, 40, 50)
            for port in range(PIPES):
                if port != full_port:
                    case.req(8, port, index, 9, port + 1, 0)
            case.req(7, full_port, index, 9, 100, 0)


def unloaded_cases(builder):
    case = builder.case("unloaded programs read lo and change nothing")
    case.prog(1, ADD_LO_OLD)
    items = []
    for step in range(8):
        items.append((UNLOADED[step % 2], 0x1000 + step, 0x2000 + step, 1, 2))
    spread(builder, case, items)
    index = builder.entry(case, 77, 88)
    for port in range(PIPES):
        case.req(20, port, index, UNLOADED[0], 5, 6)
    case.req(21, 0, index, 1, 3, 0)
    case.req(21, 1, index, UNLOADED[1], 3, 0)


def stream_cases(builder):
    # One port streams into one entry at one request a cycle, which needs QUEUE_DEPTH 4 and five slots.
    checks = []
    for port in range(PIPES):
        case = builder.case("stream of 24 from port %d into one entry" % port)
        case.credit_delays = (1,)
        case.prog(3, ADD_LO_OLD)
        index = builder.entry(case, 0, 0)
        for cycle in range(24):
            case.req(cycle, port, index, 3, cycle + 1)
        checks.append(case)
    return checks


def random_cases(builder, count, entries_per_case=3):
    rng = random.Random(SEED + 5 + (builder.level == "top"))
    words = [ADD_LO_OLD, ADD_LO_NEW, SET_LO_OLD, BOTH_ADD, update_program("hi", UPD_UMAX, RET_NEW_HI),
             update_program("lo", UPD_OR, RET_NEW_LO),
             program_word(cond=COND_SLT, cond_half=0, cond_operand=1, lo_true=UPD_ADD, lo_false=UPD_SUB,
                          ret=RET_NEW_LO)]
    kept = 0
    attempt = 0
    while kept < count:
        attempt += 1
        case = Case("random mix %d" % attempt, builder.level)
        for number, word in enumerate(words):
            case.prog(number + 1, word)
        bank = rng.randrange(BANKS)
        saved = builder.next_entry
        indices = [builder.entry(case, rng.getrandbits(32), rng.getrandbits(32), bank)
                   for _ in range(entries_per_case)]
        load = [0] * PIPES
        for cycle in range(16):
            for port in range(PIPES):
                if rng.random() < 0.4:
                    load[port] += 1
                    case.req(cycle, port, rng.choice(indices), rng.randrange(1, len(words) + 1),
                             rng.choice(EDGES + (rng.getrandbits(32),)), rng.getrandbits(32))
        try:
            robust_outcome(case, UNLOADED)
        except ModelError:
            builder.next_entry = saved
            continue
        builder.cases.append(case)
        kept += 1


# output

def records(case, number, outcome):
    words = [[REC_CASE, number]]
    for prog, word in case.programs:
        words.append([REC_PROG, prog, word])
    for index, lo, hi in case.inits:
        words.append([REC_INIT, index, lo, hi])
    for port, first, last in case.holds:
        words.append([REC_HOLD_CREDIT, port, first, last])
    timed = [(r[0], 1, r[1], [REC_REQ] + list(r)) for r in case.requests]
    timed += [(w[0], 0, 0, [REC_PROGWRITE] + list(w)) for w in case.program_writes]
    for _, _, _, record in sorted(timed):
        words.append(record)
    for (port, tag), data in sorted(outcome.responses.items()):
        words.append([REC_EXPECT_RSP, port, tag, data])
    for index, (lo, hi) in sorted(outcome.entries.items()):
        words.append([REC_EXPECT_ENTRY, index, lo, hi])
    return words


def write_file(path, builder, notes):
    lines = ["// Generated by model/gen_cases.py from smu_model.py; do not edit"]
    lines += ["// " + note for note in notes]
    lines.append("// %d cases" % len(builder.cases))
    total = 0
    for number, case in enumerate(builder.cases):
        outcome = robust_outcome(case, UNLOADED)
        lines.append("// case %d: %s" % (number, case.name))
        for record in records(case, number, outcome):
            lines.append(" ".join("%08x" % (value & MASK) for value in record))
            total += len(record)
    lines.append("%08x" % REC_END)
    total += 1
    if total > MAX_WORDS:
        raise ModelError("%s has %d words, over %d" % (path, total, MAX_WORDS))
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return total


def checked(outcome_checks):
    for case, port, cycle in outcome_checks:
        check_slot_stall(robust_outcome(case, UNLOADED), port, cycle)


def bank_builder():
    builder = Builder("bank")
    checked(dr1_cases(builder))
    dr2_cases(builder)
    case3_cases(builder)
    counterexample_cases(builder)
    dr3_cases(builder)
    dr11_cases(builder)
    case1_cases(builder)
    condition_cases(builder)
    update_cases(builder)
    return_cases(builder)
    merge_cases(builder)
    merge_break_cases(builder)
    unloaded_cases(builder)
    for case in stream_cases(builder):
        grants = robust_outcome(case, UNLOADED).grants
        cycles = [cycle for cycle, _, _ in grants]
        assert cycles == list(range(1, 25)), "stream is not granted every cycle"
    random_cases(builder, 40)
    return builder


def top_builder():
    builder = Builder("top")
    dr1_top_cases(builder)
    dr3_cases(builder)
    dr11_cases(builder)
    case1_cases(builder)
    condition_cases(builder)
    update_cases(builder)
    return_cases(builder)
    merge_cases(builder)
    merge_break_cases(builder)
    unloaded_cases(builder)
    random_cases(builder, 30)
    return builder


def dr1_top_cases(builder):
    for ports in ((0, 1, 2), (1, 2, 3), (0, 2, 3)):
        case = builder.case("DR-1 set between two adds at the pins, pipelines %s" % (ports,))
        case.prog(5, ADD_LO_OLD)
        case.prog(6, SET_LO_OLD)
        index = builder.entry(case, 10, 0, bank=ports[0])
        case.req(0, ports[0], index, 5, 1)
        case.req(0, ports[1], index, 6, 5)
        case.req(0, ports[2], index, 5, 2)
        case.req(1, ports[1], index, 5, 3)
        case.req(1, ports[2], index, 6, 8)


def main():
    bank_file, top_file = BANK_FILE, TOP_FILE
    if len(sys.argv) == 3 and sys.argv[1] == "--out":
        bank_file = os.path.join(sys.argv[2], "bank_cases.mem")
        top_file = os.path.join(sys.argv[2], "top_cases.mem")
    unloaded = "programs %s are never loaded, so the file must run from a core reset" % " and ".join(map(str, UNLOADED))

    bank = bank_builder()
    notes = ["bank testbench cases at bank port timing", unloaded,
             "rsp credit pulse in the cycle after each response, except while a HOLD_CREDIT window is open;",
             "held pulses follow at one a cycle after it. Cases hold for a latency of 1 to 3 cycles, except streams."]
    words = write_file(bank_file, bank, notes)
    print("bank_cases.mem: %d cases, %d words" % (len(bank.cases), words))

    top = top_builder()
    notes = ["top testbench cases at pipeline pin timing (the bank port sees a request 2 cycles later)", unloaded,
             "every case starts with six credits on each pipeline and never runs out of them"]
    words = write_file(top_file, top, notes)
    print("top_cases.mem: %d cases, %d words" % (len(top.cases), words))


if __name__ == "__main__":
    main()
