#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\b(.*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model_dir", help="the platform's verilog/stdcell folder")
    parser.add_argument("output")
    args = parser.parse_args()

    # The kit models only the RVT cells. LVT and SLVT cells have the same
    # function, so each RVT module is repeated under their names.
    sources = sorted(glob.glob(os.path.join(args.model_dir, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(args.model_dir, "empty.v"))
    if len(sources) < 6 or not all(os.path.isfile(path) for path in sources):
        print(f"ERROR cell models missing in {args.model_dir}")
        return 1

    modules = 0
    with open(args.output, "w") as out:
        for path in sources:
            text = open(path).read()
            out.write(f"// from {path}\n{text}\n")
            for suffix in ("L", "SL"):
                copying = False
                for line in text.splitlines():
                    match = MODULE.match(line)
                    if match:
                        copying = True
                        out.write("`celldefine\n")
                        line = f"module {match.group(1)}_ASAP7_75t_{suffix}{match.group(2)}"
                        modules += 1
                    if copying:
                        out.write(line + "\n")
                    if copying and line.strip() == "endmodule":
                        copying = False
                        out.write("`endcelldefine\n")
            out.write("\n")
    print(f"cell models: {len(sources)} files, {modules} renamed copies in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
