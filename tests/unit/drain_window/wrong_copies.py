#!/usr/bin/env python3
"""Write deliberately wrong copies of release 1.3's patched registers for the drain-window unit test.

Each copy holds the unit test's files from the patched tree, with one change to rtl/regs.sv or
rtl/err_bank.sv and with the two assertions on drain_long and drain_missed taken out, so that
only the test's own checks can catch it. `make eco2-unit-wrong` runs the test on every copy and
fails unless each copy fails the test.

usage: wrong_copies.py SOURCE OUTPUT   (writes OUTPUT/NAME for each copy and prints the names)
"""

import pathlib
import re
import shutil
import sys

# name: (file, text in the patched file, replacement)
COPIES = {
    "set_above_2001": ("rtl/regs.sv", "drain_count[10:0] == 11'd2000", "drain_count[10:0] == 11'd2001"),
    "set_above_1999": ("rtl/regs.sv", "drain_count[10:0] == 11'd2000", "drain_count[10:0] == 11'd1999"),
    "long_not_cleared": ("rtl/regs.sv", "~tlast_seen & (drain_long |", "(drain_long |"),
    "missed_without_end": ("rtl/regs.sv", "drain_missed <= frame_end & drain_long;", "drain_missed <= drain_long;"),
    "missed_or_end": ("rtl/regs.sv", "drain_missed <= frame_end & drain_long;",
                      "drain_missed <= frame_end | drain_long;"),
    "missed_free_clock": ("rtl/regs.sv", "always_ff @(posedge drain_max_clk or negedge rst_n) begin\n"
                          "    if (!rst_n) begin\n      drain_missed",
                          "always_ff @(posedge clk or negedge rst_n) begin\n"
                          "    if (!rst_n) begin\n      drain_missed"),
    "missed_reset_high": ("rtl/regs.sv", "drain_missed <= 1'b0;", "drain_missed <= 1'b1;"),
    "status_bit_3": ("rtl/regs.sv", "5'd0, drain_missed, corr_active", "4'd0, drain_missed, 1'b0, corr_active"),
    "irq_without_flag": ("rtl/regs.sv", "assign irq = bank_irq | drain_missed;", "assign irq = bank_irq;"),
    "id_release_1_1": ("rtl/regs.sv", "ADDR_ID:        read_value = 32'h5752_0003;",
                       "ADDR_ID:        read_value = 32'h5752_0002;"),
    "vendor_id_release_1_1": ("rtl/err_bank.sv", "32'h0000_0000 : 32'h5752_0003", "32'h0000_0000 : 32'h5752_0002"),
}

ASSERTIONS = re.compile(r"\n  drain_long_follows_count: assert property.*?drain_missed == \(drain_max > 32'd2000\)\);\n",
                        re.S)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[-1])
    source, output = (pathlib.Path(arg) for arg in sys.argv[1:])
    files = (source / "tests/unit/drain_window/files.f").read_text().split()
    if output.exists():
        shutil.rmtree(output)
    for name, (changed, old, new) in COPIES.items():
        folder = output / name
        for relative in files + ["tests/unit/drain_window/files.f"]:
            target = folder / relative
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(source / relative, target)
        for relative in ("rtl/regs.sv",):
            text = (folder / relative).read_text()
            text, count = ASSERTIONS.subn("\n", text)
            if count != 1:
                sys.exit(f"wrong_copies: the assertions of {relative} were not found")
            (folder / relative).write_text(text)
        text = (folder / changed).read_text()
        if text.count(old) != 1:
            sys.exit(f"wrong_copies: {name}: the text to change is not once in {changed}")
        (folder / changed).write_text(text.replace(old, new))
        print(name)


if __name__ == "__main__":
    main()
