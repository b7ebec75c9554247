#!/usr/bin/env python3
import argparse
import concurrent.futures
import pathlib
import shlex
import shutil
import subprocess
import sys

STORE = "rtl/slice/lgu_psum_store.sv"
CONTROLLER = "rtl/slice/lgu_slice_ctrl.sv"

HELD_VALID = """    if (!rst_n)
      held_valid <= 1'b0;
    else
      held_valid <= |bank_collision;"""

# name, file, text, replacement, and for an equivalent mutant the reason
MUTANTS = [
    # holding register left out: a write that meets a read is lost
    ("no_holding_register", STORE,
     "assign bank_retire[bank] = held_valid && held_bank == 1'(bank);",
     "assign bank_retire[bank] = 1'b0;", None),

    # bank select
    ("read_select_other_bank", STORE,
     "assign bank_read[bank] = read_enable && read_bank == 1'(bank);",
     "assign bank_read[bank] = read_enable && read_bank != 1'(bank);", None),
    ("read_select_no_enable", STORE,
     "assign bank_read[bank] = read_enable && read_bank == 1'(bank);",
     "assign bank_read[bank] = read_bank == 1'(bank);", None),
    ("write_select_other_bank", STORE,
     "assign bank_write[bank] = write_enable && write_bank == 1'(bank);",
     "assign bank_write[bank] = write_enable && write_bank != 1'(bank);", None),
    ("write_select_no_enable", STORE,
     "assign bank_write[bank] = write_enable && write_bank == 1'(bank);",
     "assign bank_write[bank] = write_bank == 1'(bank);", None),
    ("read_bank_register_write_bank", STORE,
     "bank_select <= read_bank;", "bank_select <= write_bank;", None),
    ("read_data_other_bank", STORE,
     "column_data <= bank_data[bank_select][64*column +: 64];",
     "column_data <= bank_data[!bank_select][64*column +: 64];", None),
    ("read_data_bank_0", STORE,
     "column_data <= bank_data[bank_select][64*column +: 64];",
     "column_data <= bank_data[0][64*column +: 64];", None),

    # collision
    ("collision_never", STORE,
     "assign bank_collision[bank] = bank_write[bank] && bank_read[bank];",
     "assign bank_collision[bank] = 1'b0;", None),
    ("collision_either", STORE,
     "assign bank_collision[bank] = bank_write[bank] && bank_read[bank];",
     "assign bank_collision[bank] = bank_write[bank] || bank_read[bank];", None),
    ("collision_on_read", STORE,
     "assign bank_collision[bank] = bank_write[bank] && bank_read[bank];",
     "assign bank_collision[bank] = bank_read[bank];", None),
    ("collision_other_bank", STORE,
     "assign bank_collision[bank] = bank_write[bank] && bank_read[bank];",
     "assign bank_collision[bank] = bank_write[bank] && bank_read[1 - bank];", None),

    # retire
    ("retire_other_bank", STORE,
     "assign bank_retire[bank] = held_valid && held_bank == 1'(bank);",
     "assign bank_retire[bank] = held_valid && held_bank != 1'(bank);", None),
    ("retire_both_banks", STORE,
     "assign bank_retire[bank] = held_valid && held_bank == 1'(bank);",
     "assign bank_retire[bank] = held_valid;", None),
    ("retire_without_valid", STORE,
     "assign bank_retire[bank] = held_valid && held_bank == 1'(bank);",
     "assign bank_retire[bank] = held_bank == 1'(bank);", None),

    # chip enable
    ("enable_in_scan", STORE,
     "assign access = !scan_en && (",
     "assign access = (", None),
    ("enable_without_read", STORE,
     "(bank_read[bank] || bank_write[bank] || bank_retire[bank]);",
     "(bank_write[bank] || bank_retire[bank]);", None),
    ("enable_without_write", STORE,
     "(bank_read[bank] || bank_write[bank] || bank_retire[bank]);",
     "(bank_read[bank] || bank_retire[bank]);", None),
    ("enable_without_retire", STORE,
     "(bank_read[bank] || bank_write[bank] || bank_retire[bank]);",
     "(bank_read[bank] || bank_write[bank]);", None),
    ("enable_on_any_held", STORE,
     "(bank_read[bank] || bank_write[bank] || bank_retire[bank]);",
     "(bank_read[bank] || bank_write[bank] || held_valid);", None),
    ("enable_always", STORE,
     "assign access = !scan_en && (bank_read[bank] || bank_write[bank] || bank_retire[bank]);",
     "assign access = !scan_en;", None),
    ("write_pin_on_write", STORE,
     ".write      (!bank_read[bank]),", ".write      (bank_write[bank]),", None),
    ("write_pin_on_write_or_retire", STORE,
     ".write      (!bank_read[bank]),", ".write      (bank_write[bank] || bank_retire[bank]),", None),
    ("write_pin_high", STORE,
     ".write      (!bank_read[bank]),", ".write      (1'b1),", None),

    # address select
    ("address_retire_first", STORE,
     "assign address = bank_read[bank] ? read_address : bank_retire[bank] ? held_address : write_address;",
     "assign address = bank_retire[bank] ? held_address : bank_read[bank] ? read_address : write_address;",
     "a held write's bank takes no read in the cycle it retires, since reads come at most every other cycle "
     "on a bank, so the two selects never both hold"),
    ("address_no_held", STORE,
     "bank_retire[bank] ? held_address : write_address;",
     "write_address;", None),
    ("address_held_any_bank", STORE,
     "bank_retire[bank] ? held_address : write_address;",
     "held_valid ? held_address : write_address;", None),
    ("address_read_any_bank", STORE,
     "assign address = bank_read[bank] ? read_address",
     "assign address = read_enable ? read_address", None),

    # write-data selects
    ("data_no_held", STORE,
     "assign bank_write_data = bank_retire[bank] ? held_data : write_data;",
     "assign bank_write_data = write_data;", None),
    ("data_held_any_bank", STORE,
     "assign bank_write_data = bank_retire[bank] ? held_data : write_data;",
     "assign bank_write_data = held_valid ? held_data : write_data;", None),
    ("data_always_held", STORE,
     "assign bank_write_data = bank_retire[bank] ? held_data : write_data;",
     "assign bank_write_data = held_data;", None),

    # holding register
    ("held_gate_always_open", STORE,
     ".enable    (|bank_collision),", ".enable    (1'b1),",
     "the register is read only in the cycle after it loads, and a load at the end of that cycle comes "
     "after the write has used it, so loading in every cycle only costs power"),
    ("held_gate_bank_0", STORE,
     ".enable    (|bank_collision),", ".enable    (bank_collision[0]),", None),
    ("held_gate_on_retire", STORE,
     ".enable    (|bank_collision),", ".enable    (held_valid),", None),
    ("held_bank_from_read", STORE,
     "held_bank <= write_bank;", "held_bank <= read_bank;",
     "the register loads only on a collision, in which the read and the write name the same bank"),
    ("held_bank_inverted", STORE,
     "held_bank <= write_bank;", "held_bank <= !write_bank;", None),
    ("held_address_from_read", STORE,
     "held_address <= write_address;", "held_address <= read_address;", None),
    ("held_data_zero", STORE,
     "held_data <= write_data;", "held_data <= '0;", None),
    ("held_valid_no_reset", STORE, HELD_VALID,
     "    held_valid <= |bank_collision;",
     "the controller is reset with the store and makes no request from the second reset cycle on, so the "
     "bit is 0 after any reset of two or more cycles (the core reset lasts at least four)"),
    ("held_valid_bank_0", STORE,
     "      held_valid <= |bank_collision;", "      held_valid <= bank_collision[0];", None),
    ("held_valid_kept", STORE,
     "      held_valid <= |bank_collision;", "      held_valid <= |bank_collision || held_valid;", None),
    ("held_valid_reset_value", STORE,
     "      held_valid <= 1'b0;", "      held_valid <= 1'b1;", None),

    # bank mapping of the controller
    ("write_map_old_bank", CONTROLLER,
     "address_2 <= {token_1[0], token_1[2:1], group_1};",
     "address_2 <= {token_1[2], token_1[1:0], group_1};", None),
    ("write_map_word_order", CONTROLLER,
     "address_2 <= {token_1[0], token_1[2:1], group_1};",
     "address_2 <= {token_1[0], token_1[1], token_1[2], group_1};", None),
    ("base_read_bank", CONTROLLER,
     "read_bank <= base_read_0 ? bc_token[0] : token_1[0];",
     "read_bank <= base_read_0 ? bc_token[1] : token_1[0];", None),
    ("update_read_bank", CONTROLLER,
     "read_bank <= base_read_0 ? bc_token[0] : token_1[0];",
     "read_bank <= base_read_0 ? bc_token[0] : token_1[2];", None),
    ("read_bank_pins_only", CONTROLLER,
     "read_bank <= base_read_0 ? bc_token[0] : token_1[0];",
     "read_bank <= bc_token[0];", None),
    ("base_read_word", CONTROLLER,
     "read_address <= base_read_0 ? {bc_token[2:1], bc_group}",
     "read_address <= base_read_0 ? {bc_token[1:0], bc_group}", None),
    ("update_read_word", CONTROLLER,
     ": {token_1[2:1], group_1};", ": {token_1[1:0], group_1};", None),
    ("write_bank_bit", CONTROLLER,
     "assign write_bank = address_4[6];", "assign write_bank = address_4[5];", None),
]


def mutate(text, name, old, new):
    count = text.count(old)
    if count != 1:
        raise SystemExit(f"ERROR mutant {name}: the text to change is found {count} times")
    return text.replace(old, new)


def run_bench(folder, command, files, benches, seed, timeout):
    argv = shlex.split(command) + [str(seed)] + files + benches + [f"+seed={seed}"]
    try:
        result = subprocess.run(argv, cwd=folder, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, "hangs"
    output = result.stdout + result.stderr
    (folder / f"seed_{seed}.log").write_text(output)
    lines = output.splitlines()
    if result.returncode == 0 and "BENCH PASS" in lines:
        return True, ""
    errors = [line for line in lines if line.startswith(("ERROR", "%Error"))]
    return False, errors[0] if errors else f"exit {result.returncode}, no BENCH PASS"


def run_mutant(mutant, args, files, benches):
    name, path, old, new, _ = mutant
    folder = args.work / name
    shutil.rmtree(folder, ignore_errors=True)
    for relative in files:
        (folder / relative).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(args.source / relative, folder / relative)
    if path:
        target = folder / path
        target.write_text(mutate(target.read_text(), name, old, new))
    for seed in args.seeds:
        passed, reason = run_bench(folder, args.command, files, benches, seed, args.timeout)
        if not passed:
            return name, "killed", seed, reason
    return name, "survived", None, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", type=pathlib.Path, required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--command", required=True, help="simulator command, followed by the seed")
    parser.add_argument("--files", required=True, help="design files, relative to the source folder")
    parser.add_argument("--bench", required=True, help="bench files")
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    parser.add_argument("--only", nargs="*", default=[])
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=120)
    args = parser.parse_args()

    files = args.files.split()
    benches = [str(pathlib.Path(bench).resolve()) for bench in args.bench.split()]
    for relative in files:
        if not (args.source / relative).is_file():
            raise SystemExit(f"ERROR {args.source / relative} is missing")
    for bench in benches:
        if not pathlib.Path(bench).is_file():
            raise SystemExit(f"ERROR {bench} is missing")
    known = {mutant[0] for mutant in MUTANTS}
    unknown = [name for name in args.only if name not in known]
    if unknown:
        raise SystemExit(f"ERROR unknown mutants: {' '.join(unknown)}")
    chosen = [mutant for mutant in MUTANTS if not args.only or mutant[0] in args.only]
    args.work.mkdir(parents=True, exist_ok=True)

    # every seed passes on the sources as they are
    _, verdict, seed, reason = run_mutant(("unchanged", None, None, None, None), args, files, benches)
    if verdict != "survived":
        print(f"FAIL the unchanged sources fail with seed {seed}: {reason}")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda mutant: run_mutant(mutant, args, files, benches), chosen))

    reasons = {mutant[0]: mutant[4] for mutant in MUTANTS}
    report = []
    unexpected = 0
    for name, verdict, seed, reason in results:
        equivalent = reasons[name]
        if verdict == "killed":
            line = f"{name:32} killed by seed {seed}: {reason}"
            if equivalent:
                line += " (listed as equivalent)"
                unexpected += 1
        elif equivalent:
            line = f"{name:32} survived, equivalent: {equivalent}"
        else:
            line = f"{name:32} SURVIVED"
            unexpected += 1
        report.append(line)
    killed = sum(1 for result in results if result[1] == "killed")
    survived = len(results) - killed
    report.append(f"{len(results)} mutants, {killed} killed, {survived} survived, "
                  f"{unexpected} not as listed, seeds {' '.join(str(seed) for seed in args.seeds)}")
    (args.work / "mutants.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
