#!/usr/bin/env python3
# ============================================================================
# gate_checks.py : gate proofs, lockstep comparison and their mutants
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
PLAN = os.path.join(HERE, "gates.toml")
TOP = "morecambe_ice"
PREFIX = "release_1_1_"
MODEL_MODULE = "gate_model_morecambe_ice"
GATE_MODULE = "ice_clock_gate"
OPEN_TOOLS = ["yosys", "sby", "yosys-smtbmc", "yices-smt2", "yosys-abc"]
MUTATIONS = ["stuck", "late"]


# ----------------------------------------------------------------------------
# Threads and commands
# ----------------------------------------------------------------------------

class Budget:
    """Threads in use, so that a proof that runs two solvers counts twice."""

    def __init__(self, threads):
        self.free = threads
        self.total = threads
        self.condition = threading.Condition()

    def __call__(self, weight):
        budget = self
        weight = min(weight, self.total)

        class Hold:
            def __enter__(self):
                with budget.condition:
                    budget.condition.wait_for(lambda: budget.free >= weight)
                    budget.free -= weight

            def __exit__(self, *args):
                with budget.condition:
                    budget.free += weight
                    budget.condition.notify_all()

        return Hold()


def run(command, log, timeout, cwd=None):
    """Runs a shell command with its output in log. Returns (status, seconds),
    with status "timeout" when the time limit ended it."""
    start = time.time()
    with open(log, "w") as output:
        process = subprocess.Popen(command, shell=True, stdout=output, stderr=subprocess.STDOUT, cwd=cwd,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            output.write(f"\nTIMEOUT after {timeout} s\n")
            status = "timeout"
    return status, time.time() - start


def design_files(source):
    """RTL files of a source copy, in the order of its design description."""
    files = json.load(open(os.path.join(source, "design.json")))["files"]
    return [os.path.join(os.path.abspath(source), "rtl", os.path.basename(path)) for path in files]


def ident(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")


def plan():
    return tomllib.load(open(PLAN, "rb"))


# ----------------------------------------------------------------------------
# Property model
# ----------------------------------------------------------------------------

def build_model(source, work, budget):
    """Flattened netlist of source with every clock gate as a load enable,
    the gate properties and the register table. Returns an error or None."""
    os.makedirs(work, exist_ok=True)
    files = [path for path in design_files(source)
             if not re.search(r"^\s*module\s+" + GATE_MODULE + r"\b", open(path).read(), re.M)]
    stubs = os.path.join(HERE, "gate_stubs.v")
    with open(os.path.join(work, "netlist.ys"), "w") as output:
        output.write(f"read_slang --ignore-assertions {' '.join(files)} {stubs} --top {TOP}\n")
        output.write(f"hierarchy -top {TOP}\n")
        output.write(f"prep -flatten -top {TOP}\n")
        output.write("memory_map\nopt_clean\ndffunmap\nopt_expr\nopt_clean\n")
        output.write("write_json flat.json\n")
        output.write("write_verilog -noattr flat.v\n")
        # Resets tied asserted, to read each flop's reset value
        output.write("setattr -set keep 1 t:$dff\n")
        output.write("delete w:u_reset.reset_n %ci1 t:$dff %i\n")
        output.write("connect -set u_reset.reset_n 1'b0\n")
        output.write("connect -set rst_n 1'b0\n")
        output.write("opt_expr\nopt_clean\n")
        output.write("write_json resets.json\n")
    with budget(1):
        status, _ = run("yosys -q -s netlist.ys", os.path.join(work, "netlist.log"), 900, cwd=work)
    if status != 0:
        return f"netlist failed ({status}), {work}/netlist.log"
    common = [sys.executable, os.path.join(HERE, "gate_model.py"), "--netlist", "flat.v", "--json", "flat.json",
              "--resets", "resets.json", "--plan", PLAN]
    jobs = [(common + ["--output", "model.v", "--registers", "registers.txt", "--table", "table.json",
                       "--labels", "labels.json"], "model.log"),
            (common + ["--output", "model_simulation.v", "--module", MODEL_MODULE,
                       "--registers", "registers_simulation.txt"], "model_simulation.log")]
    for arguments, log in jobs:
        status, _ = run(shlex.join(arguments), os.path.join(work, log), 300, cwd=work)
        if status != 0:
            return f"property model failed ({status}), {work}/{log}"
    return None


# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

def cut_names(settings, table):
    """Registers that the proofs take as free inputs."""
    patterns = [re.compile(pattern) for pattern in settings.get("cuts", [])]
    names = sorted({row["name"] for row in table if any(pattern.search(row["name"]) for pattern in patterns)})
    reset = sorted({row["name"] for row in table if row["reset"] and row["name"] in names})
    if reset:
        raise ValueError(f"cut registers with a reset value: {', '.join(reset)}")
    return names


def prove(model, entry, folder, timeout, budget):
    """One gate's property and invariants on the model in folder model.
    Returns (verdict, detail, seconds), verdict proved, failed or undecided."""
    settings = plan()
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    try:
        cuts = cut_names(settings, json.load(open(os.path.join(model, "table.json"))))
    except ValueError as error:
        return "undecided", str(error), 0.0
    with open(os.path.join(folder, "cuts.ys"), "w") as output:
        output.write("select -set cuts " + " ".join("w:" + re.sub(r"[\[\]]", "?", name) for name in cuts) + "\n")
        output.write("cutpoint @cuts\n")
    defines = [f"-DGATE_CHECK_{ident(entry['name'])}"]
    defines += [f"-DGATE_HELPERS_{ident(helper)}" for helper in entry.get("helpers", [])]
    engine = entry.get("engine", "smtbmc")
    depth = entry.get("depth", 3)
    with open(os.path.join(folder, "proof.sby"), "w") as output:
        output.write("[options]\nmode prove\n")
        output.write(f"timeout {timeout}\n")
        if engine == "smtbmc":
            output.write(f"depth {depth}\n")
        output.write("\n[engines]\n")
        output.write("smtbmc yices\n" if engine == "smtbmc" else "abc pdr\n")
        output.write("\n[script]\n")
        output.write(f"read_verilog -formal {' '.join(defines)} model.v\n")
        output.write("read_verilog gate_stubs.v\n")
        output.write(f"hierarchy -top {TOP}\nproc\n")
        output.write("delete -port o:*\n")
        output.write("cutpoint -blackbox\n")
        output.write("script cuts.ys\n")
        output.write(f"prep -top {TOP}\n")
        output.write("\n[files]\n")
        output.write(os.path.join(model, "model.v") + "\n")
        output.write(os.path.join(HERE, "gate_stubs.v") + "\n")
        output.write(os.path.join(folder, "cuts.ys") + "\n")
    log = os.path.join(folder, "proof.log")
    # k-induction runs its base case and its step side by side
    with budget(2 if engine == "smtbmc" else 1):
        status, seconds = run("sby -f proof.sby", log, timeout + 120, cwd=folder)
    text = open(log).read()
    done = re.findall(r"DONE \((\w+)", text)
    labels = json.load(open(os.path.join(model, "labels.json")))
    failed = sorted({labels.get(label, label)
                     for label in re.findall(r"failed assertion \S+?\.(\w+) at", text)})
    how = f"k-induction depth {depth}" if engine == "smtbmc" else "PDR"
    names = ", ".join(failed[:4]) + (f" and {len(failed) - 4} more" if len(failed) > 4 else "")
    if status == "timeout" or (done and done[-1] == "TIMEOUT"):
        return "undecided", f"{how}, time limit {timeout} s", seconds
    if done and done[-1] == "PASS":
        return "proved", how, seconds
    if done and done[-1] == "FAIL":
        return "failed", f"{how}, counterexample on {names}", seconds
    if done and done[-1] == "UNKNOWN":
        return "undecided", f"{how}, induction fails on {names}", seconds
    return "undecided", f"no verdict (status {status}), {log}", seconds


# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

def mutate(source, target, gate, expected, kind):
    """Copy of source with the enable of one gate stuck at 0 or a cycle late."""
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    path = next((path for path in design_files(target)
                 if re.search(r"^\s*" + GATE_MODULE + r"\s+" + re.escape(gate) + r"\s*\(", open(path).read(), re.M)),
                None)
    if path is None:
        return f"gate instance {gate} not found"
    text = open(path).read()
    instance = re.compile(r"(^[ \t]*)(" + GATE_MODULE + r"\s+" + re.escape(gate)
                          + r"\s*\((?:(?!\);).)*?\.enable\s*\()([^)]*)(\))", re.M | re.S)
    found = instance.search(text)
    if not found:
        return f"enable of {gate} not found"
    indent, head, enable, tail = found.group(1), found.group(2), found.group(3).strip(), found.group(4)
    if enable != expected:
        return f"enable of {gate} is {enable}, not {expected}"
    if kind == "stuck":
        replacement = f"{indent}{head}1'b0{tail}"
    else:
        late = f"{ident(gate)}_late_enable"
        replacement = (f"{indent}logic {late};\n\n"
                       f"{indent}always_ff @(posedge clk) begin\n"
                       f"{indent}  {late} <= {enable};\n"
                       f"{indent}end\n\n"
                       f"{indent}{head}{late}{tail}")
    open(path, "w").write(text[:found.start()] + replacement + text[found.end():])
    return None


# ----------------------------------------------------------------------------
# Lockstep comparison
# ----------------------------------------------------------------------------

def write_compare_registers(path, settings, table):
    """Registers behind the checked gates, compared in every cycle, and the
    qualified ones, compared while their valid bit is set in either design."""
    checked = {entry["name"] for entry in settings["gates"]}
    qualified = [part for entry in settings["gates"] for part in entry.get("qualified", [])]
    qualified += settings.get("compare", [])
    bases = {re.sub(r"\[\d+\]$", "", part["register"]) for part in qualified}
    names = []
    for row in table:
        if row["gate"] in checked and row["name"] not in names:
            names.append(row["name"])
    lines = []
    for name in names:
        if re.sub(r"\[\d+\]$", "", name) in bases:
            continue
        lines.append("register_checks++;")
        lines.append(f"if (differs(dut.{name}, reference.{name}))")
        lines.append(f"  mismatch($sformatf(\"{name} %h against %h\", dut.{name}, reference.{name}));")
    for part in qualified:
        register, valid = part["register"], part["valid"]
        lines.append(f"if ((|dut.{valid}) === 1'b1 || (|reference.{valid}) === 1'b1) begin")
        lines.append("  qualified_checks++;")
        lines.append(f"  if (differs(dut.{valid}, reference.{valid}) || differs(dut.{register}, reference.{register}))")
        lines.append(f"    mismatch($sformatf(\"{register} %h against %h while {valid}\", "
                     f"dut.{register}, reference.{register}));")
        lines.append("end")
    open(path, "w").write("\n".join("      " + line for line in lines) + "\n")

    # Power-up state with every reset register behind a checked gate away
    # from its reset value, so that a reset that misses the second edge shows
    starts = []
    for name in names:
        rows = sorted((row for row in table if row["name"] == name), key=lambda row: -max(row["indices"]))
        bits = "".join(row["reset_bits"] for row in rows)
        if bits and "-" not in bits:
            inverted = "".join("1" if bit == "0" else "0" for bit in bits)
            starts.append((name, f"{len(bits)}'b{inverted}"))
    lines = ["#0.001;"] + [f"force dut.{name} = {value};" for name, value in starts]
    lines += ["#0.001;"] + [f"release dut.{name};" for name, _ in starts]
    open(os.path.join(os.path.dirname(path), "gate_compare_start.svh"), "w").write(
        "\n".join("      " + line for line in lines) + "\n")
    return len(names), len(qualified)


def compare_list(folder, source, reference_list, reference_source, model):
    """File list of the lockstep bench, with the property model of source."""
    settings = plan()
    lines = ["+define+FUNCTIONAL", "+define+GATE_MODEL"]
    lines += [f"+define+GATE_CHECK_{ident(entry['name'])}" for entry in settings["gates"]]
    lines += [f"+define+GATE_HELPERS_{ident(helper)}" for helper in settings.get("helpers", {})]
    lines.append(f"+incdir+{model}")
    lines += design_files(source)
    lines += open(reference_list).read().split()
    lines.append(os.path.join(model, "model_simulation.v"))
    bench_list = os.path.join(reference_source, "tb", "morecambe_ice_tb.f")
    for line in open(bench_list):
        line = line.strip()
        if "$PDK_ROOT" in line:
            lines.append(line)
        elif "/tb/cells/" in line:
            lines.append(os.path.abspath(line))
    lines.append(os.path.join(reference_source, "model", "morecambe_ice_model_pkg.sv"))
    lines.append(os.path.join(reference_source, "tb", "morecambe_ice_tb_pkg.sv"))
    lines.append(os.path.join(HERE, "gate_compare_tb.sv"))
    path = os.path.join(folder, "compare.f")
    open(path, "w").write("\n".join(lines) + "\n")
    return path


SUMMARY = re.compile(r"COMPARE mismatches (\d+) model (\d+) stall (\d+) uncovered (\d+)")


def simulate(command, plusargs, log, timeout, folder, budget):
    """One bench run. Returns a dictionary of its figures, or None when its
    output cannot be read."""
    with budget(1):
        status, seconds = run(f"{command} {' '.join(plusargs)}", log, timeout, cwd=folder)
    text = open(log, errors="replace").read()
    summary = SUMMARY.findall(text)
    figures = {"status": status, "seconds": seconds, "log": log,
               "properties": len(re.findall(r"GATE PROPERTY", text)),
               "first": next(iter(re.findall(r"^(MISMATCH .*|STALL .*|COMPARE UNCOVERED .*)$", text, re.M)), ""),
               "property": next(iter(re.findall(r"GATE PROPERTY .*", text)), "")}
    if not summary:
        return None, figures
    mismatches, model, stall, uncovered = map(int, summary[-1])
    trials = re.findall(r"COMPARE pass \S+ trials (\d+) injections (\d+) skipped (\d+) cycles (\d+)", text)
    figures.update({"mismatches": mismatches, "model": model, "stall": stall, "uncovered": uncovered,
                    "passed": status == 0 and "COMPARE PASS" in text and figures["properties"] == 0})
    if trials:
        figures.update(dict(zip(["trials", "injections", "skipped", "cycles"], map(int, trials[-1]))))
    return figures, figures


def compare(folder, source, reference_list, reference_source, model, arguments, closings, budget, mutant):
    """Comparison passes of one design. The design itself takes its closings
    from a survey; a mutant takes those of the design it came from, stops at
    its first mismatch, and fails the check when any pass sees one."""
    os.makedirs(folder, exist_ok=True)
    settings = plan()
    table = json.load(open(os.path.join(model, "table.json")))
    write_compare_registers(os.path.join(model, "gate_compare_registers.svh"), settings, table)
    file_list = compare_list(folder, source, reference_list, reference_source, model)
    plain = arguments.simulate.format(list=file_list, top="gate_compare_tb", seed=1)
    passes = []
    if not mutant:
        passes.append(("survey", plain, ["+pass=survey", f"+closings={closings}"]))
    passes.append(("inject", plain, ["+pass=inject", f"+closings={closings}"] + (["+stop_on_mismatch"] if mutant else [])))
    for seed in range(1, arguments.seeds + 1):
        command = arguments.simulate_random.format(list=file_list, top="gate_compare_tb", seed=seed, module=TOP)
        passes.append((f"power-up {seed}", command, ["+pass=powerup"] + (["+stop_on_mismatch"] if mutant else [])))
    results = []
    total = 0.0
    for name, command, plusargs in passes:
        log = os.path.join(folder, re.sub(r"\W+", "_", name) + ".log")
        figures, raw = simulate(command, plusargs, log, arguments.simulation_timeout, folder, budget)
        total += raw["seconds"]
        if figures is None:
            return "error", f"{name}: no summary in {log} (status {raw['status']})", total, results
        results.append((name, figures))
    if mutant:
        seen = [(name, figures) for name, figures in results if figures["mismatches"] > 0]
        properties = sum(figures["properties"] for _, figures in results)
        if seen:
            where = ", ".join(name for name, _ in seen)
            return "failed", f"mismatch in {where}: {seen[0][1]['first']}; {properties} property errors", total, results
        return "passed", f"no mismatch in {len(results)} passes; {properties} property errors", total, results
    bad = [(name, figures) for name, figures in results if not figures["passed"]]
    inject = dict(results).get("inject", {})
    detail = (f"{inject.get('trials', 0)} trials, {inject.get('injections', 0)} injections, "
              f"{inject.get('skipped', 0)} skipped, {arguments.seeds} random starts")
    if bad:
        name, figures = bad[0]
        reason = figures["first"] or figures["property"] or f"status {figures['status']}"
        return "failed", f"{name}: {reason}; {detail}", total, results
    return "passed", detail, total, results


# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gated", required=True, help="release 1.3 source copy, with design.json")
    parser.add_argument("--reference", required=True, help="release 1.1 source copy, with design.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="simulation command with {list}, {top} and {seed}")
    parser.add_argument("--simulate-random", required=True,
                        help="the same from a random two-state start of {module}")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seeds", type=int, default=8, help="random power-up starts")
    parser.add_argument("--proof-timeout", type=int, default=300)
    parser.add_argument("--simulation-timeout", type=int, default=300)
    args = parser.parse_args()

    start = time.time()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    rows = []

    def finish():
        print()
        print(f"{'check':<11} {'gate':<18} {'design':<7} {'result':<6} {'seconds':>7}  detail")
        for check, gate, design, ok, seconds, detail in rows:
            print(f"{check:<11} {gate:<18} {design:<7} {'PASS' if ok else 'FAIL':<6} {seconds:>7.0f}  {detail}")
        failed = sum(1 for row in rows if not row[3])
        summary = f"gate checks: {len(rows)} checks, {failed} failed, {time.time() - start:.0f} s"
        print(summary)
        with open(os.path.join(work, "summary.txt"), "w") as output:
            for check, gate, design, ok, seconds, detail in rows:
                output.write(f"{check} {gate} {design} {'PASS' if ok else 'FAIL'} {seconds:.0f} {detail}\n")
            output.write(summary + "\n")
        return 1 if failed or not rows else 0

    # Tools and sources
    missing = [tool for tool in OPEN_TOOLS if shutil.which(tool) is None]
    for template in (args.simulate, args.simulate_random):
        words = shlex.split(template)
        if not words or shutil.which(words[0]) is None:
            missing.append(words[0] if words else "simulation command")
    for source in (args.gated, args.reference):
        if not os.path.isfile(os.path.join(source, "design.json")):
            missing.append(os.path.join(source, "design.json"))
    if missing:
        rows.append(("setup", "-", "-", False, 0.0, f"missing: {', '.join(sorted(set(missing)))}"))
        return finish()
    settings = plan()
    gates = settings["gates"]

    # Release 1.1 with its modules renamed
    reference_list = os.path.join(work, "reference.f")
    status, _ = run(shlex.join([sys.executable, os.path.join(HERE, "rename_copy.py"), "--prefix", PREFIX,
                                "--output", os.path.join(work, "reference"), "--list", reference_list]
                               + design_files(args.reference)), os.path.join(work, "reference.log"), 120)
    if status != 0:
        rows.append(("setup", "-", "-", False, 0.0, f"renamed copy of release 1.1 failed, {work}/reference.log"))
        return finish()

    # Mutant sources
    designs = {"normal": (os.path.abspath(args.gated), os.path.join(work, "normal"))}
    for entry in gates:
        for kind in MUTATIONS:
            folder = os.path.join(work, "mutants", f"{entry['name']}_{kind}")
            error = mutate(args.gated, os.path.join(folder, "source"), entry["name"], entry["enable"], kind)
            if error:
                rows.append(("setup", entry["name"], kind, False, 0.0, error))
                return finish()
            designs[(entry["name"], kind)] = (os.path.join(folder, "source"), folder)

    budget = Budget(args.threads)
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=64)
    models = {key: pool.submit(build_model, source, os.path.join(folder, "model"), budget)
              for key, (source, folder) in designs.items()}

    def proof_job(key, entry):
        error = models[key].result()
        if error:
            return "undecided", f"model: {error}", 0.0
        folder = designs[key][1]
        return prove(os.path.join(folder, "model"), entry, os.path.join(folder, "proof_" + entry["name"]),
                     args.proof_timeout, budget)

    normal_source, normal_folder = designs["normal"]
    closings = os.path.join(normal_folder, "compare", "closings.txt")

    def compare_job(key):
        error = models[key].result()
        if error:
            return "error", f"model: {error}", 0.0, []
        source, folder = designs[key]
        if key != "normal":
            if normal_compare.result()[0] == "error" or not os.path.isfile(closings):
                return "error", "no closings from the comparison of release 1.3", 0.0, []
        return compare(os.path.join(folder, "compare"), source, reference_list, os.path.abspath(args.reference),
                       os.path.join(folder, "model"), args, closings, budget, key != "normal")

    normal_compare = pool.submit(compare_job, "normal")
    proofs = {(entry["name"], "normal"): pool.submit(proof_job, "normal", entry) for entry in gates}
    for entry in gates:
        for kind in MUTATIONS:
            proofs[(entry["name"], kind)] = pool.submit(proof_job, (entry["name"], kind), entry)
    compares = {(entry["name"], kind): pool.submit(compare_job, (entry["name"], kind))
                for entry in gates for kind in MUTATIONS}

    # The design must pass each check and every mutant must fail it.
    for entry in gates:
        name = entry["name"]
        for kind in ["normal"] + MUTATIONS:
            verdict, detail, seconds = proofs[(name, kind)].result()
            ok = verdict == "proved" if kind == "normal" else verdict == "failed"
            rows.append(("proof", name, kind, ok, seconds, f"{verdict}: {detail}"))
    verdict, detail, seconds, _ = normal_compare.result()
    for entry in gates:
        name = entry["name"]
        rows.append(("comparison", name, "normal", verdict == "passed", seconds, f"{verdict}: {detail}"))
        for kind in MUTATIONS:
            mutant_verdict, mutant_detail, mutant_seconds, _ = compares[(name, kind)].result()
            rows.append(("comparison", name, kind, mutant_verdict == "failed", mutant_seconds,
                         f"{mutant_verdict}: {mutant_detail}"))
    pool.shutdown()
    return finish()


if __name__ == "__main__":
    sys.exit(main())
