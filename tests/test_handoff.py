#!/usr/bin/env python3
"""The hand-off scripts pass good inputs and fail broken ones: SDC that reads files or computes values, slacks
that moved or went missing, scan chains out of order or inverted, BIST logs with a failed or missing macro or
without the stuck bits' run, netlists with supplies that lose a supply, gain a cell or move a pin, rule files
whose tables differ, and abstracts that obstruct the keep-out or leave a supply bar over it open."""
import pathlib
import subprocess
import sys
import tempfile

HERE = pathlib.Path(__file__).resolve().parent
SCRIPTS = HERE.parent / "scripts" / "handoff"
FLOW_LIB = HERE.parent / "flow" / "lib"
CASES = HERE / "cases" / "handoff"


def run(script, *args):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *[str(arg) for arg in args]],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def sdc(name, out):
    return run("sdc_check.py", CASES / name, "-o", out / name, "--note", "test")


def slacks(name, out):
    return run("compare_slacks.py", "-o", out / "summary.txt", f"top:func:{CASES / name}:{CASES / 'slacks_source.txt'}")


def scan(chains, netlist, out):
    return run("scan_order.py", "--design", "top", "--chains", CASES / chains, "--netlist", CASES / netlist,
               "--layout", CASES / "chip.def", "--block", "blk", CASES / "blk_chains.txt", CASES / netlist,
               "--expect-chains", "2", "--table", out / "scan.txt", "--def", out / "scan.def")


def bist(log, out, *extra, netlist="part.v"):
    return run("bist_summary.py", "--target", "gates-bist", "--log", CASES / log, "--exit", "0",
               "--part-netlist", CASES / netlist, "-o", out / "bist.txt", *extra)


def supplies(name):
    return run("pg_check.py", "top", CASES / "pg_final.v", CASES / name)


def rules(corner, out):
    return run(FLOW_LIB / "rc_rules.py", CASES / "base.rules", CASES / "nominal.rules", CASES / corner, "-o", out / "corner.rules")


def keepout_layout(layout):
    return ["--def", CASES / layout, "--setup", CASES / "keepout_setup.tcl", "--tech-lef", CASES / "keepout_tech.lef",
            "--lef", CASES / "keepout_cells.lef"]


def open_keepout(layout, out):
    return run("open_keepout.py", CASES / "keepout_written.lef", *keepout_layout(layout), "-o", out / "chip.lef")


def abstract(lef, out, *extra):
    return run("abstract_check.py", lef, *keepout_layout("keepout.def"), *extra, "-o", out / "abstract.txt")


def main():
    failures = []
    with tempfile.TemporaryDirectory() as scratch:
        out = pathlib.Path(scratch)
        cases = [
            ("a written SDC of plain values and names", sdc("clean.sdc", out), 0, "nothing sourced"),
            ("an SDC that sources a helper", sdc("sources.sdc", out), 1, "reads another file"),
            ("an SDC that computes a delay", sdc("computes.sdc", out), 1, "computes a value"),
            ("an SDC that reads a variable", sdc("variable.sdc", out), 1, "uses a variable"),
            ("a driving cell of the slow library", sdc("driver.sdc", out), 0, "nothing sourced"),
            ("a wire load of the slow library", sdc("library.sdc", out), 1, "names the library of one corner"),
            ("equal slacks", slacks("slacks_source.txt", out), 0, "2 of 2 mode and corner pairs the same"),
            ("one hold slack moved by 1 fs", slacks("slacks_moved.txt", out), 1, "differ"),
            ("an endpoint missing", slacks("slacks_missing.txt", out), 1, "untimed"),
            ("a moved slack, measured only", run("compare_slacks.py", "--measure", "-o", out / "measured.txt",
             f"top:func:{CASES / 'slacks_moved.txt'}:{CASES / 'slacks_source.txt'}"), 0, "measured, not judged"),
            ("chains through a buffer, an inverter pair, a block and the output gate",
             scan("top_chains.txt", "chip.v", out), 0, "every hop traced"),
            ("a lockup latch listed before its flop", scan("top_chains_swapped.txt", "chip.v", out), 1,
             "the list says"),
            ("a chain through one inverter", scan("top_chains.txt", "chip_inverted.v", out), 1,
             "odd number of inverters"),
            ("28 good macros", bist("bist_good.log", out), 0, "BIST on the final netlists: PASS"),
            ("macro 4 failed", bist("bist_macro4.log", out), 1, "macros [4] not good"),
            ("20 macros reported", bist("bist_short.log", out), 1, "20 macros reported"),
            ("a handle-state memory missing from the netlist", bist("bist_good.log", out, netlist="part_no_state.v"),
             1, "u_state.g_memory.u_sram.u_macro) is not in the partition's netlist"),
            ("stuck bits found in macros 2 and 19", bist("bist_stuck.log", out, "--stuck-macros", "2 19"), 0,
             "BIST on the final netlists: PASS"),
            ("stuck bits expected in macros 2 and 20", bist("bist_stuck.log", out, "--stuck-macros", "2 20"), 1,
             "[2, 20] expected"),
            ("no run with stuck bits", bist("bist_good.log", out, "--stuck-macros", "2 19"), 1,
             "1 runs in the log"),
            ("macro 4 failed where a faulty memory was expected there",
             bist("bist_good.log", out, "--fault-target", "gates-bist", "--fault-log", CASES / "bist_macro4.log",
                  "--fault-exit", "0", "--fault-macros", "4"), 0, "BIST with a faulty memory: PASS"),
            ("a faulty memory expected in macro 5", bist("bist_good.log", out, "--fault-target", "gates-bist",
             "--fault-log", CASES / "bist_macro4.log", "--fault-exit", "0", "--fault-macros", "5"), 1,
             "[5] expected"),
            ("supplies on every instance, a diode besides", supplies("pg_good.v"), 0, "1 sg13g2_antennanp besides"),
            ("an instance without ground", supplies("pg_no_ground.v"), 1, "u2 (sg13g2_inv_1) has no VSS"),
            ("a buffer that the final netlist lacks", supplies("pg_extra.v"), 1, "extra_0 (sg13g2_buf_2) is not in"),
            ("an input moved to another net", supplies("pg_rewired.v"), 1, "u2: its signal connections differ"),
            ("corner rules from the same tables", rules("corner.rules", out), 0, "resistance x1.200"),
            ("corner rules with another table", rules("corner_other.rules", out), 1, "the tables differ"),
            ("a wire 0.05 um into the keep-out", open_keepout("keepout_wire.def", out), 1,
             "Metal2 shape of net a at (69.9, 64.9) to (80.05, 65.1)"),
            ("a cell 0.5 um into the keep-out", open_keepout("keepout_cell.def", out), 1, "cell u_edge (inv)"),
            ("a keep-out without its Metal2 blockage", open_keepout("keepout_unblocked.def", out), 1,
             "no routing blockage on Metal2"),
            ("the abstract as written, blocked over the keep-out", abstract(CASES / "keepout_written.lef", out), 1,
             "obstruction on Metal1 at (0, 0) to (100, 80)"),
            ("an abstract that leaves the VSS bar over the keep-out open", abstract(CASES / "keepout_no_bar.lef", out),
             1, "TopMetal2 shape at (80, 74) to (98, 78): 56.000 um2 not obstructed"),
            ("an abstract with a Metal2 pin in the keep-out", abstract(CASES / "keepout_pin.lef", out), 1,
             "pin y on Metal2 at (99, 61) to (100, 61.4)"),
            ("an abstract opened over the keep-out", open_keepout("keepout.def", out), 0,
             "open on Metal1, Metal2, TopMetal1"),
        ]
        for name, (got, text), expected, message in cases:
            good = got == expected and message in text
            print(f"{name}: exit {got}, {'as expected' if good else 'WRONG'}")
            if not good:
                print(text)
                failures.append(name)

        # the driving cell is left to the library of the session's corner
        if sdc("driver.sdc", out)[0] == 0:
            written = (out / "driver.sdc").read_text()
            good = "-library" not in written and "set_driving_cell -lib_cell sg13g2_buf_4" in written
            print(f"driving cell without its library: {'as expected' if good else 'WRONG'}")
            if not good:
                failures.append("driving cell without its library")

        # the opened abstract passes its check, with both supply bars obstructed over the keep-out and the rest
        # of the outline as written
        if open_keepout("keepout.def", out)[0] == 0:
            got, text = abstract(out / "chip.lef", out, "--written", CASES / "keepout_written.lef")
            good = got == 0 and "abstract check: PASS" in text
            print(f"opened abstract checked: exit {got}, {'as expected' if good else 'WRONG'}")
            if not good:
                print(text)
                failures.append("opened abstract checked")
            written = (out / "chip.lef").read_text()
            for line in ("RECT  0 60 80 80 ;", "RECT  80 68 98 72 ;", "RECT  80 74 98 78 ;"):
                state = "as expected" if line in written else "WRONG"
                print(f"opened abstract holds '{line}': {state}")
                if line not in written:
                    failures.append(line)

        # the derived corner is the flow's value times the kit's ratio, or the table's mean ratio where the
        # kit's nominal value is zero
        if rules("corner.rules", out)[0] == 0:
            derived = (out / "corner.rules").read_text().split("\n")
            expected = {4: "0.18 0 0.00024 0.00048", 11: "0.4 2.4e-05 0.00022 0.00024"}
            for index, line in expected.items():
                state = "as expected" if derived[index] == line else f"WRONG, '{derived[index]}'"
                print(f"derived rules, line {index + 1}: {state}")
                if derived[index] != line:
                    failures.append(f"derived rules, line {index + 1}")

        # the DEF names the block's segment with its shift stages, and the lockup latch with none
        if scan("top_chains.txt", "chip.v", out)[0] == 0:
            text = (out / "scan.def").read_text()
            for line in ("u_blk ( IN scan_in[0] ) ( OUT scan_out[0] ) ( BITS 2 )", "lock_0 ( IN D ) ( OUT Q ) ( BITS 0 )",
                         "+ START PIN scan_in[1]", "+ STOP PIN scan_out[1] ;"):
                state = "as expected" if line in text else "WRONG"
                print(f"scan DEF holds '{line}': {state}")
                if line not in text:
                    failures.append(line)
    print(f"{len(failures)} failed" if failures else "hand-off script tests pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
