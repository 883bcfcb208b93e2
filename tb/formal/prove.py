#!/usr/bin/env python3
# Equivalence of a surviving mutant and the design under the specification's reset rules
import os
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import miter  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FORMAL = os.path.join(ROOT, "tb", "formal")

BANK_RTL = ["rtl/smu_pkg.sv", "rtl/common/smu_clock_gate.sv", "rtl/common/smu_sram_128x64.sv",
            "rtl/bank/smu_bank.sv", "rtl/bank/smu_bank_adder.sv", "rtl/bank/smu_bank_alu.sv",
            "rtl/bank/smu_bank_arbiter.sv", "rtl/bank/smu_bank_fold.sv", "rtl/bank/smu_bank_less.sv",
            "rtl/bank/smu_bank_memory.sv", "rtl/bank/smu_bank_pipeline.sv", "rtl/bank/smu_bank_programs.sv",
            "rtl/bank/smu_bank_queue.sv", "rtl/bank/smu_bank_response.sv", "rtl/bank/smu_bank_results.sv",
            "rtl/bank/smu_bank_update.sv"]

# The core reset path as it stands after at least five cycles of rst_n low
IN_RESET = [("u_reset_control.u_reset_sync.stage1", 0), ("u_reset_control.u_reset_sync.stage2", 0),
            ("u_reset_control.core_reset", 1), ("u_reset_control.gen_spine[0].spine_stage_n", 0),
            ("u_reset_control.gen_spine[1].spine_stage_n", 0)] + \
           [("u_reset_control.gen_leaf[%d].leaf_stage_n" % b, 0) for b in range(8)]


def ports(module, net, count=4):
    return ["gold.g_port[%d].u_queue.%s" % (p, net) for p in range(count)] if module == "queue" else \
           ["gold.g_response[%d].u_response.%s" % (p, net) for p in range(count)]


BANK_PROBES = [("probe_reset", ["gold.reset"]),
               ("probe_result_valid", ["gold.u_pipeline.result_valid"]),
               ("probe_result_merged", ["gold.u_pipeline.result_merged"]),
               ("probe_read_pointer", ports("response", "read_pointer")),
               ("probe_write_pointer", ports("response", "write_pointer"))]

PROOFS = {
    # top, --seed 3, mutant 103
    "ingress_bank_count": {
        "rtl": ["rtl/smu_pkg.sv", "rtl/common/smu_clock_gate.sv", "rtl/common/smu_sync.sv",
                "rtl/top/smu_reset_control.sv", "rtl/top/smu_ingress.sv"],
        "tops": ["smu_reset_control", "smu_ingress"],
        "mutant": ("rtl/top/smu_ingress.sv", "smu_ingress", [(
            "      end else if (bank_deq[bank] & ~dispatch_select[bank]) begin\n"
            "        bank_count[bank] <= bank_count[bank] + 1'b1;\n"
            "      end\n",
            "      end else if (bank_deq[bank] & ~dispatch_select[bank]) begin\n"
            "        bank_count[bank] <= bank_count[bank] + 1'b1;\n"
            "      end\n"
            "      if (bank == 4 && core_reset && (bank_deq[bank] & ~dispatch_select[bank])) begin\n"
            "        bank_count[bank] <= bank_count[bank] + 1'b1;\n"
            "      end\n")]),
        "bank_copy": None,
        "harness": "ingress_bank_count.sv",
        "exceptions": [("bank_count[0][12:14]", "reset_held")],
        "probes": [],
        "first": IN_RESET + [("bank_deq", 0)],
        "depth": 16,
    },
    # top, --seed 3, mutant 28
    "response_reset_present": {
        "rtl": ["rtl/smu_pkg.sv", "rtl/common/smu_clock_gate.sv", "rtl/common/smu_sync.sv",
                "rtl/top/smu_reset_control.sv", "rtl/top/smu_collector_buffer.sv", "rtl/top/smu_collector.sv",
                "rtl/bank/smu_bank_response.sv"],
        "tops": ["smu_reset_control", "smu_collector", "smu_bank_response"],
        "mutant": ("rtl/bank/smu_bank_response.sv", "smu_bank_response", [(
            "  assign present = rst_n && !reset && (!queue_empty || write_valid) && credits_next != '0;",
            "  assign present = 1'b1 && (!queue_empty || write_valid) && credits_next != '0;")]),
        "bank_copy": None,
        "harness": "response_reset_present.sv",
        "exceptions":
            [("collector.gen_buffer[%d].u_buffer.entries[40:79]" % b, "buffer_dead[%d]" % (2 * b)) for b in range(8)] +
            [("collector.gen_buffer[%d].u_buffer.entries[0:39]" % b, "buffer_dead[%d]" % (2 * b + 1)) for b in range(8)] +
            [("response.queue[%d:%d]" % (40 * j, 40 * j + 39), "queue_free[%d]" % (4 - j)) for j in range(5)] +
            [(r"rsp_valid", "bank_was_reset"), (r"response\.(waiting|read_pointer|write_pointer)", "bank_was_reset"),
             (r"rsp_(data|tag)", "response_idle"), (r"pipe_(data|tag)", "output_undefined")],
        "probes":
            [("probe_read_pointer", ["gold_response.read_pointer"]),
             ("probe_write_pointer", ["gold_response.write_pointer"]),
             ("probe_waiting", ["gold_response.waiting"]), ("probe_slots", ["gold_response.slots"])] +
            [("probe_%s" % kind, ["gold_collector.gen_buffer[%d].u_buffer.%s" % (b, net) for b in range(8)])
             for kind, net in (("fill", "fill"), ("read_slot", "read_slot"), ("write_slot", "write_slot"),
                               ("push", "push"), ("pop", "pop"))],
        "first": IN_RESET + [("bank_reset", 1), ("issue_member", 0), ("exe_member", 0), ("result_member", 0)],
        "depth": 24,
    },
    # top, --seed 3, mutant 104 (bank 2)
    "bank_exe_valid": {
        "rtl": BANK_RTL,
        "tops": ["smu_bank"],
        "mutant": ("rtl/bank/smu_bank_pipeline.sv", "smu_bank_pipeline", [(
            "    if (reset) begin\n      exe_valid <= 1'b0;\n",
            "    if (reset) begin\n      exe_valid <= issue_valid;\n")]),
        "bank_copy": "u_pipeline",
        "harness": "bank_exe_valid.sv",
        "exceptions": [(r"u_pipeline\.exe_valid", "after_reset_edge"),
                       (r"u_pipeline\.result_(entry|data|old|holds|ret|merged|merge_hi|tag|position)",
                        "result_empty"),
                       (r"u_pipeline\.result_prefix", "prefix_unused"),
                       (r"response_tag", "result_empty"), (r"u_pipeline\.u_results\..*", "result_empty")],
        "probes": BANK_PROBES,
        "first": [],
        "depth": 5,
    },
    # bank, --seed 3, mutant 4
    "bank_merge_operand": {
        "rtl": BANK_RTL,
        "tops": ["smu_bank"],
        "mutant": ("rtl/bank/smu_bank_programs.sv", "smu_bank_programs", [(
            "        merge_opb[n] <= 1'b0;\n      end else if (selected) begin",
            "        merge_opb[n] <= (n == 2);\n      end else if (selected) begin")]),
        "bank_copy": "u_programs",
        "harness": "bank_merge_operand.sv",
        "exceptions": [("u_programs.merge_opb[2:2]", "unloaded_2")] +
                      [("u_pipeline.issue_value[%d:%d]" % (32 * p, 32 * p + 31), "lane_unused[%d]" % p)
                       for p in range(4)],
        "probes": BANK_PROBES + [
            ("probe_loaded", ["gold.u_programs.loaded"]), ("probe_mergeable", ["gold.u_programs.mergeable"]),
            ("probe_issue_member", ["gold.u_pipeline.issue_member"]),
            ("probe_issue_first", ["gold.u_pipeline.issue_first"]),
            ("probe_port_valid", ports("queue", "port_valid")),
            ("probe_port_mergeable", ports("queue", "port_mergeable")),
            ("probe_port_request", ports("queue", "port_request")),
            ("probe_slot_valid", ports("queue", "slot_valid")),
            ("probe_slot_mergeable", ports("queue", "slot_mergeable")),
            ("probe_slot_prog", ports("queue", "slot_prog"))],
        "first": [],
        "depth": 5,
    },
}


def run(command, cwd):
    result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 and command[0] != "sby":
        sys.stdout.write(result.stdout[-4000:])
        raise SystemExit("%s failed" % command[0])
    return result.stdout


def main():
    arguments = sys.argv[1:]
    short = None
    if len(arguments) == 4 and arguments[0] == "--short-reset":
        short = int(arguments[1])
        arguments = arguments[2:]
    if len(arguments) != 2 or arguments[0] not in PROOFS:
        raise SystemExit("usage: prove.py [--short-reset CYCLES] {%s} OUT_DIR" % ",".join(PROOFS))
    name, out = arguments[0], os.path.abspath(arguments[1])
    proof = PROOFS[name]
    os.makedirs(out, exist_ok=True)

    # mutant copy
    path, module, edits = proof["mutant"]
    text = open(os.path.join(ROOT, path)).read()
    text = text.replace("module %s\n" % module, "module %s_mutant\n" % module, 1)
    for old, new in edits:
        if text.count(old) != 1:
            raise SystemExit("mutant edit does not match %s once" % path)
        text = text.replace(old, new)
    mutant_files = [os.path.join(out, module + "_mutant.sv")]
    open(mutant_files[0], "w").write(text)
    tops = proof["tops"] + [module + "_mutant"]
    if proof["bank_copy"]:
        bank = open(os.path.join(ROOT, "rtl/bank/smu_bank.sv")).read()
        bank = bank.replace("module smu_bank\n", "module smu_bank_mutant\n", 1)
        instance = "  %s %s (" % (module, proof["bank_copy"])
        if bank.count(instance) != 1:
            raise SystemExit("no instance %s in smu_bank" % proof["bank_copy"])
        bank = bank.replace(instance, "  %s_mutant %s (" % (module, proof["bank_copy"]))
        mutant_files.append(os.path.join(out, "smu_bank_mutant.sv"))
        open(mutant_files[-1], "w").write(bank)
        tops = ["smu_bank", "smu_bank_mutant"]

    # read and flatten
    top = os.path.splitext(proof["harness"])[0]
    sources = " ".join(os.path.join(ROOT, f) for f in proof["rtl"]) + " " + " ".join(mutant_files)
    script = "\n".join([
        "read_verilog -sv -lib %s" % os.path.join(FORMAL, "cells.v"),
        "read_slang --ignore-assertions --ignore-timing -I%s %s %s" % (
            os.path.join(ROOT, "rtl"), sources, " ".join("--top " + t for t in tops)),
        "read_verilog -sv -formal %s" % os.path.join(FORMAL, proof["harness"]),
        "chparam -set RESET_CYCLES %d %s" % (short, top) if short else "",
        "hierarchy -top %s" % top, "proc", "flatten", "memory", "opt_clean",
        "write_json flat.json", ""])
    open(os.path.join(out, "prep.ys"), "w").write(script)
    run(["yosys", "-q", "-l", "prep.log", "prep.ys"], out)

    # miter
    design, m = miter.load(os.path.join(out, "flat.json"), top)
    first = m.net("first")
    always = m.net("always_on")
    print(miter.clock_gates_to_enables(m))
    if proof["bank_copy"]:
        print(miter.cut_macros(m, always))
    miter.connect_probes(m, proof["probes"])
    print(miter.pair_flops(m, first, always, proof["exceptions"]))
    miter.assume_first(m, first, proof["first"])
    miter.json.dump(design, open(os.path.join(out, "miter.json"), "w"))

    # k-induction on z3, or a bounded search for the difference that a short reset lets through
    mode = ["mode bmc", "depth %d" % (proof["depth"] + 12)] if short else ["mode prove", "depth %d" % proof["depth"]]
    open(os.path.join(out, "proof.sby"), "w").write("\n".join([
        "[options]"] + mode + ["",
        "[engines]", "smtbmc z3", "",
        "[script]", "read_json miter.json", "prep -top %s" % top, "",
        "[files]", "miter.json", ""]))
    log = run(["sby", "-f", "proof.sby"], out)
    summary = [line for line in log.splitlines() if "summary" in line or "DONE" in line]
    print("\n".join(summary[-8:]))
    passed = any("DONE (PASS" in line for line in summary)
    return 0 if passed != bool(short) else 1


if __name__ == "__main__":
    sys.exit(main())
