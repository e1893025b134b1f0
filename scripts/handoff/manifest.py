#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# manifest.py -- list of the hand-off set with its origin
# ------------------------------------------------------------------------------
import argparse
import hashlib
import subprocess
from pathlib import Path

SETUP_NOTE = """\
Set-up of the reduced stack
---------------------------
reduce_stack.tcl writes the technology LEF, the layer resistances, the track
script and the extraction rules of the M1-M7 stack from the installed ASAP7
kit, and changes nothing else:

    tclsh reduce_stack.tcl $FLOW_HOME/platforms/asap7 OUT_DIR

clock_gate_liberty.tcl writes copies of the kit's sequential Liberty in which
the clock gates pass the clock unconditionally. OpenSTA needs them to time
the registers behind the gates in scan shift:

    tclsh clock_gate_liberty.tcl OUT_DIR $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_SS_*.lib
"""


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else ""


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def tool_of(log):
    """Program of a stage, from the command on the first line of its log, with its version."""
    if not log.exists():
        return ""
    lines = log.read_text(errors="replace").splitlines()
    words = lines[0].split(":", 1)[1].split() if lines and ":" in lines[0] else []
    program = next((word for word in words if "=" not in word), "")
    for line in lines[1:40]:
        if line.startswith("generated-by:"):
            return line.split(":", 1)[1].strip().split(" source=")[0]
    if program:
        version = subprocess.run([program, "-version"], capture_output=True, text=True).stdout.strip()
        return f"{program} {version}".strip()
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    folder = Path(args.dir)
    head = git("rev-parse", "HEAD") or "none"
    state = "clean" if subprocess.run(["git", "diff", "--quiet", "HEAD"]).returncode == 0 else "modified"
    untracked = git("ls-files", "--others", "--exclude-standard")

    rows = []
    stale = []
    for name in args.views:
        path = Path(name)
        record = folder / "run" / "made" / path.name
        stage, commit, tree = record.read_text().split("\t") if record.exists() else ("unknown", "none", "unknown\n")
        tree = tree.strip()
        tool = tool_of(folder / "logs" / f"{stage}.log")
        if stage == "copy":
            tool = "copy"
        elif stage.startswith("6_"):
            tool = "flow"
        elif stage == "handoff_sdc":
            tool = "resolve_sdc.py"
        if commit != head or tree != "clean":
            stale.append(path.name)
        rows.append((str(path.relative_to(folder)), path.stat().st_size, md5(path), stage, tool or "-",
                     commit[:12], tree))

    widths = [max(len(str(row[i])) for row in rows) for i in range(len(rows[0]))]
    header = ("view", "bytes", "md5", "stage", "tool", "commit", "tree")
    widths = [max(width, len(title)) for width, title in zip(widths, header)]
    line = "  ".join("{:<%d}" % width for width in widths)

    text = [
        "saida_pdet hand-off set",
        "=======================",
        f"commit      {head} ({state}{', untracked files' if untracked else ''})",
        f"database    {args.database} (md5 {md5(args.database)})",
        "",
        "Each view was made by the stage named, with the commit and tree state",
        "that stood when the stage ran. Views of the flow (stages 6_final and",
        "6_gds) count the commit at which they were copied into the set; make's",
        "content stamps keep them in step with the sources of that commit.",
        "",
        line.format(*header),
        line.format(*("-" * width for width in widths)),
    ]
    text += [line.format(*row) for row in rows]
    text.append("")
    if stale:
        text.append("Made at another commit or from a modified tree: " + ", ".join(stale))
    else:
        text.append(f"Every view was made at commit {head[:12]} from a clean tree.")
    text += ["", SETUP_NOTE]
    Path(args.out).write_text("\n".join(text))


if __name__ == "__main__":
    main()
