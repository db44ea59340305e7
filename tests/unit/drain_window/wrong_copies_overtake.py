#!/usr/bin/env python3
"""Write deliberately wrong copies of release 1.5's patched RTL for the unit tests of the count.

Each copy holds one unit test's files from the patched tree, with one change to rtl/regs.sv,
rtl/err_bank.sv or rtl/eq_sequencer.sv and with the three assertions of regs taken out, so that
only the test's own checks can catch it. Changes to the registers go to the drain-window test,
and changes to drain_running to the engine test, which also gets the model and its vector
generator. `make compact-eco-unit-wrong` runs the test on every copy and fails unless each copy
fails it.

usage: wrong_copies_overtake.py SOURCE OUTPUT   (writes OUTPUT/NAME and prints NAME UNIT per copy)
"""

import pathlib
import re
import shutil
import sys

REGS = "rtl/regs.sv"
RESTART = "assign count_restart = (tlast_seen & ~drain_open) | (frame_end & restart_deferred);"
DEFERRED = "restart_deferred <= (tlast_seen & drain_open) | (restart_deferred & ~frame_end);"
OPEN = "assign drain_open = drain_running & ~frame_end;"
LOAD = "drain_count <= {31'd0, ~tlast_seen};"
LONG = "drain_long <= ~count_restart & (drain_long |"
RUNNING = "assign drain_running = drain_active & ~last_done_q;"

# name: (unit, file, text in the patched file, replacement)
COPIES = {
    "restart_not_deferred": ("drain_window", REGS, RESTART,
                             "assign count_restart = tlast_seen | (frame_end & restart_deferred);"),
    "deferred_restart_dropped": ("drain_window", REGS, RESTART, "assign count_restart = tlast_seen & ~drain_open;"),
    "deferred_restart_at_once": ("drain_window", REGS, RESTART,
                                 "assign count_restart = (tlast_seen & ~drain_open) | restart_deferred;"),
    "deferred_restart_loads_0": ("drain_window", REGS, LOAD, "drain_count <= 32'd0;"),
    "deferred_restart_loads_2": ("drain_window", REGS, LOAD, "drain_count <= {30'd0, ~tlast_seen, 1'b0};"),
    "every_restart_loads_1": ("drain_window", REGS, LOAD, "drain_count <= 32'd1;"),
    "open_without_frame_end": ("drain_window", REGS, OPEN, "assign drain_open = drain_running;"),
    "open_from_drain_active": ("drain_window", REGS, OPEN, "assign drain_open = drain_active & ~frame_end;"),
    "long_cleared_by_tlast": ("drain_window", REGS, LONG, "drain_long <= ~tlast_seen & (drain_long |"),
    "long_kept_at_deferred_restart": ("drain_window", REGS, LONG,
                                      "drain_long <= ~(tlast_seen & ~drain_open) & (drain_long |"),
    "deferred_never_cleared": ("drain_window", REGS, DEFERRED,
                               "restart_deferred <= (tlast_seen & drain_open) | restart_deferred;"),
    "deferred_by_every_tlast": ("drain_window", REGS, DEFERRED,
                                "restart_deferred <= tlast_seen | (restart_deferred & ~frame_end);"),
    "deferred_set_by_reset": ("drain_window", REGS, "restart_deferred <= 1'b0;", "restart_deferred <= 1'b1;"),
    "id_release_1_4": ("drain_window", REGS, "ADDR_ID:        read_value = 32'h5752_0004;",
                       "ADDR_ID:        read_value = 32'h5752_0003;"),
    "vendor_id_release_1_4": ("drain_window", "rtl/err_bank.sv", "32'h0000_0000 : 32'h5752_0004",
                              "32'h0000_0000 : 32'h5752_0003"),
    "running_is_drain_active": ("eq", "rtl/eq_sequencer.sv", RUNNING, "assign drain_running = drain_active;"),
    "running_ends_before_frame_end": ("eq", "rtl/eq_sequencer.sv", RUNNING,
                                      "assign drain_running = drain_active & ~last_done_q & ~last_burst_done;"),
    "running_while_idle": ("eq", "rtl/eq_sequencer.sv", RUNNING, "assign drain_running = ~last_done_q;"),
}

ASSERTIONS = (
    re.compile(r"\n  restart_deferred_within_drain: assert property.*?restart_deferred \|-> drain_running\);\n", re.S),
    re.compile(r"\n  drain_long_follows_count: assert property.*?drain_missed == \(drain_max > 32'd2000\)\);\n", re.S),
)


def copy_file(source, folder, relative):
    target = folder / relative
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source / relative, target)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[-1])
    source, output = (pathlib.Path(arg) for arg in sys.argv[1:])
    if output.exists():
        shutil.rmtree(output)
    for name, (unit, changed, old, new) in COPIES.items():
        folder = output / name
        file_list = f"tests/unit/{unit}/files.f"
        files = (source / file_list).read_text().split()
        for relative in files + [file_list]:
            copy_file(source, folder, relative)
        generator = source / f"tests/unit/{unit}/gen_vectors.py"
        if generator.exists():
            copy_file(source, folder, generator.relative_to(source))
            shutil.copytree(source / "model", folder / "model", ignore=shutil.ignore_patterns("__pycache__"))

        if REGS in files:
            text = (folder / REGS).read_text()
            for assertion in ASSERTIONS:
                text, count = assertion.subn("\n", text)
                if count != 1:
                    sys.exit(f"wrong_copies_overtake: an assertion of {REGS} was not found")
            (folder / REGS).write_text(text)
        if changed not in files:
            sys.exit(f"wrong_copies_overtake: {name}: {changed} is not in the {unit} test")
        text = (folder / changed).read_text()
        if text.count(old) != 1:
            sys.exit(f"wrong_copies_overtake: {name}: the text to change is not once in {changed}")
        (folder / changed).write_text(text.replace(old, new))
        print(name, unit)


if __name__ == "__main__":
    main()
