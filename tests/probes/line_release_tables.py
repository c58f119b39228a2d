#!/usr/bin/env python3
"""Line release tables"""

import collections
import sys




def read(path):
    releases = []
    events = []
    with open(path) as results:
        for line in results:
            words = line.split()
            if len(words) < 3 or words[0] != "PROBE":
                continue
            fields = dict(word.split("=", 1) for word in words[2:])
            if words[1] == "line_release":
                fields["edges"] = [int(edge) for edge in fields["edges"].split(",")]
                releases.append(fields)
            elif words[1] == "line_events":
                events.append(fields)
    return releases, events


def ranges(values, step, unit=""):
    """Print sorted grid values as runs of neighbours"""
    values = sorted(values)
    if not values:
        return "none"
    runs = [[values[0], values[0]]]
    for value in values[1:]:
        if value - runs[-1][1] <= step * 1.01:
            runs[-1][1] = value
        else:
            runs.append([value, value])
    text = []
    for first, last in runs:
        text.append(f"{first:g}{unit}" if first == last else f"{first:g} to {last:g}{unit}")
    return ", ".join(text)


def received(fields, index=0):
    return fields["fates"][index] == "R"


def bounds(outcomes):
    """Least key from which every trial passes, and the largest key with a failure"""
    keys = sorted(outcomes)
    failing = [key for key in keys if outcomes[key][0] > 0]
    if not failing:
        return keys[0] if keys else None, None
    worst = failing[-1]
    later = [key for key in keys if key > worst]
    return (later[0] if later else None), worst


def table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).rjust(widths[k]) if k < len(row) - 1 else str(cell)
                               for k, cell in enumerate(row)))


def line_alone(trials):
    for rate in ("25", "10"):
        subset = [t for t in trials if t["rate"] == rate]
        if not subset:
            continue
        by_n = collections.defaultdict(list)
        for trial in subset:
            by_n[int(trial["n"])].append(trial)
        rows = []
        outcomes = {}
        for n in sorted(by_n):
            group = by_n[n]
            found = sum(t["delimiters"] == "1" for t in group)
            whole = [t for t in group if received(t) and t["burst_ends"] == "1"]
            lost = [float(t["phase"]) for t in group if not (received(t) and t["burst_ends"] == "1")]
            outcomes[n] = (len(lost), len(group))
            rows.append([n, len(group), found, len(whole), len(lost), ranges(set(lost), 0.05)])
        table(f"Line reset alone at {rate}G: start delimiter beginning at pin edge N",
              ["N", "trials", "found", "received", "lost", "clk_core phase of pin edge 1 where lost (ns)"], rows)
        least, worst = bounds(outcomes)
        print(f"  {rate}G: always found and received from pin edge {least}; can be lost at pin edge {worst}")

        # Every release time within the line period must give the same outcome
        outcome = collections.defaultdict(set)
        for trial in subset:
            outcome[(trial["n"], trial["phase"], trial["offset"])].add(received(trial))
        differ = sum(len(seen) > 1 for seen in outcome.values())
        releases = sorted({t["release"] for t in subset})
        print(f"  {rate}G: releases {', '.join(releases)} line periods before pin edge 1 "
              f"give different outcomes in {differ} of {len(outcome)} cases of N, phase and offset")


def core_offsets(trials):
    for rate in ("25", "10"):
        subset = [t for t in trials if t["rate"] == rate]
        if not subset:
            continue
        step = 0.1
        for release in [None] + sorted({t["release"] for t in subset}):
            chosen = [t for t in subset if release is None or t["release"] == release]
            lost = collections.defaultdict(collections.Counter)
            for trial in chosen:
                key = (int(trial["n"]), round(float(trial["core_ns"]), 3))
                lost[key]["trials"] += 1
                lost[key]["lost"] += not received(trial)
            rows = []
            for n in sorted({key[0] for key in lost}):
                cores = sorted(core for key_n, core in lost if key_n == n)
                kept = [core for core in cores if lost[(n, core)]["lost"] == 0]
                gone = [core for core in cores if lost[(n, core)]["lost"] == lost[(n, core)]["trials"]]
                mixed = [core for core in cores if core not in kept and core not in gone]
                # Largest T up to which every delay keeps the codeword, least T from which every delay loses it
                keep_all = None
                for core in cores:
                    if core not in kept:
                        break
                    keep_all = core
                lose_all = None
                for core in reversed(cores):
                    if core not in gone:
                        break
                    lose_all = core
                trials_each = lost[(n, cores[0])]["trials"]
                rows.append([n, trials_each, ranges(kept, step), ranges(mixed, step), ranges(gone, step),
                             "none" if keep_all is None else f"{keep_all:g}",
                             "none" if lose_all is None else f"{lose_all:g}"])
            which = "every release fraction" if release is None else f"release {release} line periods before pin edge 1"
            table(f"Line and core resets at {rate}G, {which}: start delimiter at pin edge N after the line "
                  f"release, rst_core_n released T ns after rst_line_n",
                  ["N", "trials a T", "T where always received", "T where lost in some trials",
                   "T where always lost", "received at every T up to", "lost at every T from"], rows)
            if release is None:
                # The offsets behind the extremes
                for n in sorted({key[0] for key in lost}):
                    mixed_trials = [t for t in chosen if int(t["n"]) == n]
                    lost_cores = [float(t["core_ns"]) for t in mixed_trials if not received(t)]
                    kept_cores = [float(t["core_ns"]) for t in mixed_trials if received(t)]
                    if lost_cores and kept_cores:
                        earliest = min(lost_cores)
                        latest = max(kept_cores)
                        at_earliest = sorted({int(t["offset"]) for t in mixed_trials
                                              if not received(t) and float(t["core_ns"]) == earliest})
                        at_latest = sorted({int(t["offset"]) for t in mixed_trials
                                            if received(t) and float(t["core_ns"]) == latest})
                        print(f"  {rate}G N={n}: first lost at T = {earliest:g} (offsets {ranges(at_earliest, 1)}), "
                              f"last received at T = {latest:g} (offsets {ranges(at_latest, 1)})")


def later_release(trials):
    corners = {"core first (T < 0)": lambda core: core < 0, "together (T = 0)": lambda core: core == 0,
               "line first (T > 0)": lambda core: core > 0}
    for rate in ("25", "10"):
        subset = [t for t in trials if t["rate"] == rate]
        if not subset:
            continue
        step = 0.25 if rate == "25" else 0.5
        outcomes = {name: collections.defaultdict(lambda: [0, 0]) for name in corners}
        by_core = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0]))
        for trial in subset:
            core = float(trial["core_ns"])
            edge = trial["edges"][0] - int(trial["later_edge"]) + 1
            by_core[core][edge][0] += not received(trial)
            by_core[core][edge][1] += 1
            for name, member in corners.items():
                if member(core):
                    outcomes[name][edge][0] += not received(trial)
                    outcomes[name][edge][1] += 1
        edges = sorted({edge for name in corners for edge in outcomes[name]})
        rows = []
        for edge in edges:
            row = [edge]
            for name in corners:
                count = outcomes[name].get(edge)
                row.append(f"{count[0]} of {count[1]}" if count else "-")
            rows.append(row)
        table(f"Later release at {rate}G: first codeword of a burst, its first bit at pin edge M after the later "
              f"release (lost of trials)", ["M"] + list(corners), rows)
        for name in corners:
            least, worst = bounds({edge: tuple(count) for edge, count in outcomes[name].items()})
            print(f"  {rate}G {name}: always received from M = {least}; lost at M = {worst}")

        # Group the release offsets by their bounds
        groups = []
        for core in sorted(by_core):
            least, worst = bounds({edge: tuple(count) for edge, count in by_core[core].items()})
            if groups and groups[-1][1:] == [least, worst]:
                groups[-1][0].append(core)
            else:
                groups.append([[core], least, worst])
        rows = [[ranges(cores, step), least, worst if worst is not None else "none"] for cores, least, worst in groups]
        table(f"Later release at {rate}G by T", ["T (ns)", "always received from M", "largest M lost"], rows)


def mid_burst(trials):
    for rate in ("25", "10"):
        subset = [t for t in trials if t["rate"] == rate]
        if not subset:
            continue
        outcomes = collections.defaultdict(lambda: [0, 0])
        for trial in subset:
            edge = trial["edges"][1] - int(trial["later_edge"]) + 1
            outcomes[edge][0] += not received(trial, 1)
            outcomes[edge][1] += 1
        rows = [[edge, count[1], count[1] - count[0], count[0]] for edge, count in sorted(outcomes.items())]
        core = subset[0]["core_ns"]
        table(f"Late core release at {rate}G (T = {float(core):g} ns): codeword 2 of a burst, its first bit at pin "
              f"edge M after the core release", ["M", "trials", "received", "lost"], rows)
        least, worst = bounds({edge: tuple(count) for edge, count in outcomes.items()})
        print(f"  {rate}G: always received from M = {least}; lost at M = {worst}")


def line_events(trials):
    for rate in ("25", "10"):
        subset = [t for t in trials if t["rate"] == rate]
        if not subset:
            continue
        count = collections.defaultdict(lambda: [0, 0])
        lost_at = collections.defaultdict(set)
        for trial in subset:
            key = (trial["kind"], int(trial["gap"]))
            count[key][0] += trial["counted"] != "1"
            count[key][1] += 1
            if trial["counted"] != "1":
                lost_at[key].add(int(trial["offset"]))
        rows = []
        for gap in sorted({int(t["gap"]) for t in subset}):
            row = [gap]
            for kind in ("start", "end"):
                total = count[(kind, gap)]
                row.append(f"{total[0]} of {total[1]}")
                row.append(ranges(lost_at[(kind, gap)], 1))
            rows.append(row)
        table(f"Events at a line reset, {rate}G: assertion between pin edges D+G and D+G+1 after pin edge D, "
              f"which samples the delimiter's last bit (not counted of trials, and the first bit's offsets "
              f"where not counted)",
              ["G", "DELIMITERS", "offsets", "BURST_ENDS", "offsets"], rows)
        for kind, name in (("start", "DELIMITERS"), ("end", "BURST_ENDS")):
            least, worst = bounds({gap: tuple(count[(kind, gap)]) for gap in range(0, 64) if (kind, gap) in count})
            print(f"  {rate}G {name}: can be lost at G = {worst}; always counted from G = {least}")


def main():
    releases, events = read(sys.argv[1])
    if not releases and not events:
        print("line release tables: no results")
        return 1
    line_alone([t for t in releases if t["core_ns"] == "none"])
    core_offsets([t for t in releases if t["core_ns"] != "none" and t["n_from"] == "line"])
    later_release([t for t in releases if t["n_from"] == "later" and len(t["fates"]) == 1])
    mid_burst([t for t in releases if t["n_from"] == "later" and len(t["fates"]) == 2])
    line_events(events)
    return 0


if __name__ == "__main__":
    sys.exit(main())
