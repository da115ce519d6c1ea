#!/usr/bin/env python3

import os

# Every group of the clock arrival table, so that a case fails for the reason that it was made for
CLK_GROUPS = ["upstream_inputs", "upstream_outputs", "memory_inputs", "memory_outputs", "cpu_north_inputs",
              "cpu_north_outputs", "cpu_south_inputs", "cpu_south_outputs", "pair_0_taps", "pair_1_taps",
              "pair_2_taps", "pair_3_taps", "other"]
PCLK_GROUPS = ["apb_inputs", "apb_outputs", "apb_other"]
HEADER = "instance\tmaster\tpin\tgroup\tclock\tx_um\ty_um\tearly_ps\tlate_ps"


def row(instance, master, pin, group, clock, early, late):
    return f"{instance}\t{master}\t{pin}\t{group}\t{clock}\t10.00\t10.00\t{early:.2f}\t{late:.2f}"


def table(title, clk_arrival, pclk_arrival, bank_arrival, spread):
    lines = [f"# Written by make_cases.py: {title}", HEADER]
    for group in CLK_GROUPS:
        for bit in range(2):
            arrival = clk_arrival(group)
            lines.append(row(f"u_{group}.q[{bit}]", "SDFHx1_ASAP7_75t_R", "CLK", group, "clk",
                             arrival - spread, arrival + spread))
    for index, group in enumerate(PCLK_GROUPS):
        arrival = pclk_arrival + index * spread / 2
        lines.append(row(f"u_{group}.q[0]", "SDFHx1_ASAP7_75t_R", "CLK", group, "pclk",
                         arrival - spread, arrival + spread))
    for bank in range(8):
        lines.append(row(f"gen_bank[{bank}].u_bank", "otr_bank", "clk", f"bank_{bank}", "clk",
                         bank_arrival, bank_arrival))
    lines.append(row("u_quota.u_macro", "fakeregfile_64x64", "rclk", "quota_table", "clk",
                     clk_arrival("other"), clk_arrival("other")))
    return "\n".join(lines) + "\n"


def main():
    folder = os.path.dirname(os.path.abspath(__file__))
    late = table("a top whose input registers are clocked 40 ps after the rest",
                 lambda group: 400.0 if group.endswith("_inputs") else 360.0, 180.0, 200.0, 10.0)
    flat = table("a top without a clock tree, every pin at 0 ps", lambda group: 0.0, 0.0, 0.0, 0.0)
    with open(os.path.join(folder, "late_inputs.tsv"), "w") as file:
        file.write(late)
    with open(os.path.join(folder, "no_tree.tsv"), "w") as file:
        file.write(flat)


if __name__ == "__main__":
    main()
