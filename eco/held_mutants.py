#!/usr/bin/env python3
"""Targeted mutants of release 2.1's held flag, OUTPUT_HELD and ID, on copies of the patched RTL.

    python3 eco/held_mutants.py prepare --src build/eco4/src --work DIR --models FILES --bench FILES [--with-noop]
    python3 eco/held_mutants.py judge --work DIR
"""
import argparse
import shutil
import sys
from pathlib import Path

HELD_TEST = ["output_held"]
ID_TESTS = ["registers", "resets"]

# Name, file, text, replacement, tests. Each text must occur exactly once in its file.
MUTANTS = [
    ("held_reset_one", "config_sync.sv",
     "      weights_valid <= 1'b0;\n      output_held <= 1'b0;\n",
     "      weights_valid <= 1'b0;\n      output_held <= 1'b1;\n", HELD_TEST),
    ("held_reset_lost", "config_sync.sv",
     "      weights_valid <= 1'b0;\n      output_held <= 1'b0;\n",
     "      weights_valid <= 1'b0;\n", HELD_TEST),
    ("held_kept_at_take", "config_sync.sv",
     "      if (take) begin\n        output_held <= 1'b0;\n",
     "      if (1'b0) begin\n        output_held <= 1'b0;\n", HELD_TEST),
    ("held_cleared_at_transfer", "config_sync.sv",
     "      if (take) begin\n        output_held <= 1'b0;\n",
     "      if (take || (out_valid && out_ready)) begin\n        output_held <= 1'b0;\n", HELD_TEST),
    ("held_set_on_transfer", "config_sync.sv",
     "end else if (out_valid && !out_ready) begin",
     "end else if (out_valid && out_ready) begin", HELD_TEST),
    ("held_set_without_valid", "config_sync.sv",
     "end else if (out_valid && !out_ready) begin",
     "end else if (!out_ready) begin", HELD_TEST),
    ("sync_reset_lost", "ahb_regs.sv",
     "    .rst_n (hresetn),\n    .d     (core_output_held),",
     "    .rst_n (1'b1),\n    .d     (core_output_held),", HELD_TEST),
    ("sync_from_busy", "ahb_regs.sv",
     "    .d     (core_output_held),",
     "    .d     (core_busy),", HELD_TEST),
    ("flag_reset_lost", "ahb_regs.sv",
     "      bus_error <= 1'b0;\n      output_held <= 1'b0;\n",
     "      bus_error <= 1'b0;\n", HELD_TEST),
    ("clear_by_bit_6", "ahb_regs.sv",
     "(output_held && !(write_status && hwdata[7]))",
     "(output_held && !(write_status && hwdata[6]))", HELD_TEST),
    ("clear_by_any_write", "ahb_regs.sv",
     "(output_held && !(write_status && hwdata[7]))",
     "(output_held && !hwdata[7])", HELD_TEST),
    ("read_a_cycle_late", "ahb_regs.sv",
     "                        output_held_next,\n",
     "                        output_held,\n", HELD_TEST),
    ("id_metal_revision_0", "ahb_regs.sv",
     "ID_VALUE         = 32'h4642_2001;",
     "ID_VALUE         = 32'h4642_2000;", ID_TESTS),
]

# A change of a comment alone, which no test can catch; it shows that a survivor fails the run
NOOP = ("comment_only", "ahb_regs.sv",
        "metal revision 0x01 (release 2.1)",
        "metal revision 0x01, release 2.1", HELD_TEST)

ORIGINAL = "original"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def prepare(args):
    src = Path(args.src).resolve()
    work = Path(args.work).resolve()
    rtl_list = src / "rtl" / "files_ihp.f"
    if not rtl_list.is_file():
        fail(f"no {rtl_list}")
    rtl_files = [line.strip() for line in rtl_list.read_text().splitlines() if line.strip()]
    for name in args.models + args.bench:
        if not Path(name).is_file():
            fail(f"no {name}")

    mutants = list(MUTANTS) + ([NOOP] if args.with_noop else [])
    every_test = sorted({test for mutant in mutants for test in mutant[4]})
    copies = [(ORIGINAL, None, None, None, every_test)] + mutants

    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    for name, file, text, replacement, tests in copies:
        folder = work / name
        shutil.copytree(src / "rtl", folder / "rtl")
        if file is not None:
            target = folder / "rtl" / file
            source = target.read_text()
            if source.count(text) != 1:
                fail(f"{name}: the text to change occurs {source.count(text)} times in {file}, not once")
            target.write_text(source.replace(text, replacement))
        files = [str(Path(model).resolve()) for model in args.models]
        files += [str(folder / path) for path in rtl_files]
        files += [str(Path(bench).resolve()) for bench in args.bench]
        (folder / "files.f").write_text("\n".join(files) + "\n")
        (folder / "tests").write_text("\n".join(tests) + "\n")
    (work / "copies").write_text("\n".join(copy[0] for copy in copies) + "\n")
    print(f"held mutants: {len(mutants)} mutants and the original copy in {work}")


def run_result(folder, test):
    """Exit status, verdict line and first error of one run; None for a run that left no log or
    never started the test, such as a mutant that does not compile."""
    log = folder / f"{test}.log"
    status_file = folder / f"{test}.status"
    if not log.is_file() or not status_file.is_file():
        return None
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.strip()]
    if not any(line.startswith(f"test {test}, ") for line in lines):
        return None
    verdict = lines[-1] if lines else "empty log"
    errors = [line for line in lines if line.startswith("ERROR")]
    return int(status_file.read_text().strip() or -1), verdict, errors[0] if errors else verdict


def judge(args):
    work = Path(args.work)
    if not (work / "copies").is_file():
        fail(f"no {work / 'copies'}; run prepare first")
    names = (work / "copies").read_text().split()
    caught = 0
    problems = 0
    for name in names:
        folder = work / name
        tests = (folder / "tests").read_text().split()
        results = {test: run_result(folder, test) for test in tests}
        missing = [test for test, result in results.items() if result is None]
        failed = [(test, result) for test, result in results.items()
                  if result is not None and (result[0] != 0 or result[1] != "BENCH PASS")]
        if missing:
            print(f"{'no run':9} {name:24} {', '.join(missing)} left no log or did not start")
            problems += 1
        elif name == ORIGINAL and failed:
            test, (status, _, first) = failed[0]
            print(f"{'FAILS':9} {name:24} {test}, exit {status}: {first[:150]}")
            problems += 1
        elif name == ORIGINAL:
            print(f"{'passes':9} {name:24} {', '.join(tests)}")
        elif failed:
            test, (status, _, first) = failed[0]
            print(f"{'caught':9} {name:24} {test}, exit {status}: {first[:150]}")
            caught += 1
        else:
            print(f"{'SURVIVED':9} {name:24} {', '.join(tests)} passed")
            problems += 1
    print(f"held mutants: {caught} of {len(names) - 1} caught")
    if problems:
        fail(f"{problems} of {len(names)} copies survived, failed unmutated or have no run")
    print("held mutants: every mutant caught, and the original passes")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--src", required=True)
    setup.add_argument("--work", required=True)
    setup.add_argument("--models", nargs="+", required=True)
    setup.add_argument("--bench", nargs="+", required=True)
    setup.add_argument("--with-noop", action="store_true")
    verdict = commands.add_parser("judge")
    verdict.add_argument("--work", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
