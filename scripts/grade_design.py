#!/usr/bin/env python3
"""Design file of a speed grade, made from the released level's design file.

grade_design.py SOURCE_JSON SOURCE_DIR CLOCK PERIOD_NS SDC OUT_JSON

The copy names the grade's patched sources under SOURCE_DIR (rtl/, tb/ and model/ paths)
and gives CLOCK the new period and target. Everything else, the bench data and the
bench's own settings included, stays as it is, but the flow's constraints, which become SDC. Exits 1 if the clock or a source path is
not found, so that a changed design file can't pass through unchanged.
"""
import json
import sys


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    source_json, source_dir, clock, period, sdc, out_json = sys.argv[1:]
    period = float(period)
    with open(source_json) as handle:
        design = json.load(handle)

    def moved(path):
        for top in ("rtl/", "tb/", "model/"):
            if path.startswith(top):
                return f"{source_dir}/{path}"
        if path == "tb":
            return f"{source_dir}/tb"
        return path

    design["files"] = [moved(p) for p in design["files"]]
    design["inc"] = [moved(p) for p in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [moved(p) for p in bench["files"]]
    bench["inc"] = [moved(p) for p in bench.get("inc", [])]
    if "model" in design:
        design["model"] = moved(design["model"])
    design["flow"]["sdc"] = [sdc]
    if not any(p.startswith(source_dir) for p in design["files"]):
        print(f"grade_design: no rtl/ source in {source_json}", file=sys.stderr)
        sys.exit(1)

    found = [c for c in design["clocks"] if c["port"] == clock]
    if len(found) != 1:
        print(f"grade_design: {len(found)} clocks named {clock} in {source_json}", file=sys.stderr)
        sys.exit(1)
    found[0]["period_ns"] = period
    found[0]["target_ns"] = period

    with open(out_json, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"grade_design: {out_json}: {clock} at {period} ns, sources in {source_dir}")


if __name__ == "__main__":
    main()
