# ============================================================================
# handoff_manifest.py  Manifest of the hand-off views
# ============================================================================
"""usage: handoff_manifest.py OUT COMMIT LEVEL=RUN=RESULTS ... -- ROW ...

Each ROW file holds one line, file|level|view|made from, for one view.
"""

import os
import sys

NOTES = """\
Note that slow is the SS corner and fast the FF corner of the ASAP7
libraries.

The platform ships no layout of the SRAM fakeram_32x46, so the GDS of
dtlb_bank and dtlb_top carry the SRAM as its LEF abstract. Its cell holds
the outline on BOUNDARY (100/0) and the pins on the M4 pin layer (40/251)
with their labels (40/2), and no devices or obstructions.

The GDS of dtlb_top is the flow's merge with the partitions' cells replaced
by the delivered dtlb_bank.gds and dtlb_reqresp.gds. The flow's merge adds
every standard cell once for each GDS it reads, and the replacement leaves
exactly one copy of each.

Each Liberty view is written in an openroad session of its own, from the
functional SDC without set_driving_cell and with scan_en left free, so that
one view serves both modes. Its clock source latency is 0. The top's views
take the delivered partition views of the same corner.

The platform has one set of extraction rules, so the slow and fast SPEF of a
level differ in their header only.

The SDC files are copies of the project's constraints in constraints/, and
the commit above ends in -dirty when the checkout held edits. They source
/opt/signoff/sdc.tcl for at_mean_arrival, which must be present where they
are read.
"""


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    if "--" not in sys.argv[3:]:
        sys.exit(__doc__)
    split = sys.argv.index("--")
    out, commit = sys.argv[1], sys.argv[2]
    levels = [word.split("=", 2) for word in sys.argv[3:split]]
    runs = {level: run for level, run, results in levels}

    views = []
    for path in sys.argv[split + 1:]:
        with open(path) as row:
            name, level, view, made_from = row.read().strip().split("|")
        if not os.path.exists(os.path.join(os.path.dirname(out), name)):
            sys.exit(f"handoff_manifest: {name} is listed but missing")
        views.append([name, view, made_from, runs[level]])

    title = "Timbales-DTLB hand-off views"
    text = [
        ".. Written by scripts/handoff_manifest.py (make handoff).",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        "The hand-off holds the views of dtlb_top and its partitions dtlb_bank",
        "and dtlb_reqresp for chip integration. They were written by make",
        f"handoff at commit {commit} from the final databases of the runs below.",
        "",
        "1 Databases",
        "===========",
        "",
        "The following table gives the results folder that each level's views",
        "were read from.",
        "",
        table(["Level", "Run", "Results folder"], [[level, run, results] for level, run, results in levels]),
        "",
        "2 Views",
        "=======",
        "",
        "The following table lists each view with the files it was made from,",
        "which are in the level's results folder unless a path is given.",
        "",
        table(["File", "View", "Made from", "Run"], views),
        "",
        "3 Notes",
        "=======",
        "",
        NOTES,
    ]
    with open(out, "w") as manifest:
        manifest.write("\n".join(text))
    print(f"handoff_manifest: {out}, {len(views)} views")


if __name__ == "__main__":
    main()
