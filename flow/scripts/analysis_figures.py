#!/usr/bin/env python3
import argparse
import importlib.util
import json
import os
import re
import sys

from doc_table import list_table, replace_block


def load_report(path):
    with open(path) as text:
        return json.load(text)


def item_text(report, check, name):
    for item in report["checks"][check]["items"]:
        if item["name"] == name:
            return item["text"]
    raise SystemExit(f"no item {check}:{name} in the report of {report['name']}")


def drop(report):
    rails = {}
    for rail in ("VDD", "VSS"):
        rails[rail] = float(re.match(r"([\d.]+) %", item_text(report, "ir", f"drop/{rail}")).group(1))
    return rails


def port_skew(report, corner):
    text = item_text(report, "clocks", f"port_skew/func/{corner}/core_clk")
    value, limit = re.match(r"([\d.]+) ns \(at most ([\d.]+)\)", text).groups()
    return 1000 * float(value), 1000 * float(limit)


def clocks(path):
    with open(path) as text:
        content = text.read()
    figures = {}
    for label, key in (("cells over the core less macros", "standard"), ("cells and macros over the core", "whole")):
        match = re.search(re.escape(label) + r"\s+([\d.]+)%(?:\s+at (?:most|least) (\d+)%)?", content)
        figures[key] = (float(match.group(1)), match.group(2))
    for match in re.finditer(r"^(core_clk|hclk), (all|port) registers\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)",
                             content, re.M):
        clock, kind, count, low, mean, high, skew = match.groups()
        figures[f"{clock} {kind}"] = (int(count), float(low), float(mean), float(high), float(skew))
    match = re.search(r"port register farthest from the mean\s+([\d.]+) ps", content)
    if match:
        figures["farthest"] = float(match.group(1))
    rows = re.findall(r"^u_part\d\s+\d+(?:\s+[-\d.]+){3}\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+at most", content, re.M)
    if rows:
        figures["pin"] = [float(pin) for pin, _, _ in rows]
        figures["inside"] = [float(inside) for _, inside, _ in rows]
        figures["facing"] = max(float(farthest) for _, _, farthest in rows)
    return figures


def idle(path):
    found = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"(\w+)\s+(\w+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)%", line)
            if match:
                level, instance, idle_mw, full_mw, ratio = match.groups()
                found.setdefault(level, []).append((instance, float(idle_mw), float(full_mw), float(ratio)))
    return found


def vt_count(netlist):
    path = os.path.join(os.path.dirname(__file__), "../../tests/timing/vt_share.py")
    spec = importlib.util.spec_from_file_location("vt_share", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.count(netlist)


def boundary(path):
    found = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"(u_part\d) (in|out) (\S+)\s+([-\d.]+)\s+([-\d.]+)\s", line)
            if match:
                partition, direction, group, setup, hold = match.groups()
                found[(partition, group)] = (float(setup), float(hold))
    if not found:
        raise SystemExit(f"{path} has no partition boundary rows")
    return found


def budget_slack(slow_path, fast_path, run):
    slow, fast = boundary(slow_path), boundary(fast_path)
    placements = [("u_part0", "R0, south"), ("u_part1", "R0, north"), ("u_part2", "MY, south"),
                  ("u_part3", "MY, north")]
    groups = []
    for _, group in slow:
        if group not in groups:
            groups.append(group)
    rows = []
    for group in groups:
        row = [f"``{group}``"]
        for partition, _ in placements:
            setup = slow[(partition, group)][0]
            hold = fast[(partition, group)][1]
            row.append(f"{setup:.1f} / {hold:.1f}")
        worst_setup = min(slow[(partition, group)][0] for partition, _ in placements)
        worst_hold = min(fast[(partition, group)][1] for partition, _ in placements)
        row.append(f"{worst_setup:.1f} / {worst_hold:.1f}")
        rows.append(row)
    lines = [f"Setup slack at SS and hold slack at FF in ps, mode func, of the run \"{run}\", "
             "made by ``make analysis-figures`` from the reports of ``make check-flat-timing``."]
    lines.append("")
    lines += list_table(["Port group"] + [f"``{partition}`` ({where})" for partition, where in placements] + ["Least"],
                        rows, [16, 16, 16, 16, 16, 16])
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("document")
    parser.add_argument("--run", required=True)
    parser.add_argument("--part-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--part-clocks", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--top-clocks", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--idle", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--flat", nargs=2, required=True, metavar=("SLOW", "FAST"))
    options = parser.parse_args()

    part, top = load_report(options.part_report), load_report(options.top_report)
    part_slow, part_fast = (clocks(path) for path in options.part_clocks)
    top_slow, top_fast = (clocks(path) for path in options.top_clocks)
    idle_figures = idle(options.idle)
    rows = []

    # static drop
    part_drop, top_drop = drop(part), drop(top)
    rows.append(["Static drop", "``attn_part``", f"VDD {part_drop['VDD']:.2f}%, VSS {part_drop['VSS']:.2f}%, estimate",
                 "0.7%", "sign-off drop check, feeds at the M6 pins; memory power estimated"])
    rows.append(["Static drop", "``berwick_attn``", f"VDD {top_drop['VDD']:.2f}%, VSS {top_drop['VSS']:.2f}%, estimate",
                 "2.3%", "sign-off drop check, feeds at the bumps, each partition at its own run's power; "
                 "memory power estimated"])
    rows.append(["Static drop", "sum", f"VDD {part_drop['VDD'] + top_drop['VDD']:.2f}%, "
                 f"VSS {part_drop['VSS'] + top_drop['VSS']:.2f}%, estimate", "3%", "``make check-ir-sum`` on the two reports"])

    # full load and idle
    for level, report in (("attn_part", part), ("berwick_attn", top)):
        figures = report["figures"]
        rows.append(["Full-load power at TT", f"``{level}``",
                     f"{figures['power_mw']:.1f} mW, of which {figures['macro_power_mw']:.1f} mW in memories"
                     + (" and partitions" if level == "berwick_attn" else "") + ", estimate",
                     "", "sign-off power check over the sustained window; memory power estimated"])
    for level in ("attn_part", "berwick_attn"):
        entries = idle_figures.get(level)
        if not entries:
            raise SystemExit(f"{options.idle} has no row for {level}")
        worst = max(entries, key=lambda entry: entry[3])
        rows.append(["Idle against full load, standard cells at TT", f"``{level}``",
                     f"{worst[3]:.1f}% ({worst[1]:.3f} of {worst[2]:.3f} mW" +
                     (f", worst of {len(entries)} instances)" if len(entries) > 1 else ")"),
                     "15%", "``make check-idle-power``, parked and sustained windows of the workload"])

    # threshold share
    for level, netlist in (("attn_part", options.part_netlist), ("berwick_attn", options.top_netlist)):
        cells, slvt = vt_count(netlist)
        rows.append(["SLVT share of cells", f"``{level}``", f"{100.0 * slvt / cells:.1f}% of {cells:,}", "35%",
                     "``make check-vt`` on the final netlist"])

    # clock insertion and skew
    arrival = {corner: 1000 * part["figures"][f"clock_arrival_core_clk_func_{corner}_ns"] for corner in ("SS", "TT", "FF")}
    rows.append(["Clock insertion, ``core_clk``", "``attn_part``",
                 f"{arrival['SS']:.1f} ps at SS, {arrival['TT']:.1f} at TT, {arrival['FF']:.1f} at FF (mean of the registers)",
                 "", "sign-off clock check"])
    skew, limit = port_skew(part, "FF")
    rows.append(["Skew at the port registers", "``attn_part``",
                 f"{part_slow['farthest']:.1f} ps at SS and {part_fast['farthest']:.1f} ps at FF from the mean; "
                 f"{skew:.1f} ps in sign-off at FF", f"30 ps; {limit:.1f} ps in sign-off",
                 "``make check-clocks``, sign-off clock check"])
    arrival = {corner: 1000 * top["figures"][f"clock_arrival_core_clk_func_{corner}_ns"] for corner in ("SS", "TT", "FF")}
    rows.append(["Clock insertion, ``core_clk``", "``berwick_attn``",
                 f"{arrival['SS']:.1f} ps at SS, {arrival['TT']:.1f} at TT, {arrival['FF']:.1f} at FF (mean of the top's registers)",
                 "", "sign-off clock check"])
    skew, limit = port_skew(top, "FF")
    rows.append(["Skew at the port registers", "``berwick_attn``",
                 f"{skew:.1f} ps in sign-off at FF; registers facing a partition within "
                 f"{top_slow['facing']:.1f} ps (SS) and {top_fast['facing']:.1f} ps (FF) of its insertion",
                 f"{limit:.1f} ps; 30 ps", "sign-off clock check, ``make check-clocks``"])

    arrival = {corner: 1000 * top["figures"][f"clock_arrival_hclk_func_{corner}_ns"] for corner in ("SS", "TT", "FF")}
    rows.append(["Clock insertion, ``hclk``", "``berwick_attn``",
                 f"{arrival['SS']:.1f} ps at SS, {arrival['TT']:.1f} at TT, {arrival['FF']:.1f} at FF", "",
                 "sign-off clock check"])
    rows.append(["Partition clock pins", "``berwick_attn``",
                 f"reached at {min(top_slow['pin']):.1f} to {max(top_slow['pin']):.1f} ps (SS) and "
                 f"{min(top_fast['pin']):.1f} to {max(top_fast['pin']):.1f} ps (FF); the partition's view adds "
                 f"{sum(top_slow['inside']) / len(top_slow['inside']):.1f} ps (SS) and "
                 f"{sum(top_fast['inside']) / len(top_fast['inside']):.1f} ps (FF) to its registers",
                 "", "``make check-clocks``, the view's clock tree paths at the pin's slew"])

    # utilization
    for level, figures in (("attn_part", part_slow), ("berwick_attn", top_slow)):
        standard, bound = figures["standard"]
        whole, _ = figures["whole"]
        rows.append(["Utilization", f"``{level}``",
                     f"{standard:.1f}% of the core less macros, {whole:.1f}% with "
                     + ("memories" if level == "attn_part" else "partitions and memory"),
                     f"{bound}% (placement density)", "``make check-clocks``, from the routed database"])

    lines = [f"Figures of the run \"{options.run}\", made by ``make analysis-figures``."]
    lines.append("")
    lines += list_table(["Analysis", "Level", "Figure", "Limit", "Method"], rows, [18, 12, 34, 12, 24])
    replace_block(options.document, "analysis figures", lines)
    replace_block(options.document, "budget slack", budget_slack(*options.flat, options.run))
    return 0


if __name__ == "__main__":
    sys.exit(main())
