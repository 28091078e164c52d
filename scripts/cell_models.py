#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

# The kit ships behavioural models of its RVT cells only. The LVT and SLVT cells have the same
# logic, so each model is repeated under their names.
FLAVOURS = ("L", "SL")
MODULE = re.compile(r"^(\s*module\s+\w+_ASAP7_75t_)R\b", re.M)


def main():
    parser = argparse.ArgumentParser(description="Simulation models of every flavour of the kit's standard cells")
    parser.add_argument("model_dir", help="the platform's verilog/stdcell folder")
    parser.add_argument("output")
    arguments = parser.parse_args()

    # dff.v redefines three flops for another simulator and would clash with the kit's models.
    paths = sorted(glob.glob(os.path.join(arguments.model_dir, "asap7sc7p5t_*.v")))
    paths.append(os.path.join(arguments.model_dir, "empty.v"))
    texts = []
    for path in paths:
        try:
            texts.append(open(path).read())
        except OSError as error:
            print(f"cell_models: {path} can't be read: {error}", file=sys.stderr)
            return 1
    if len(texts) < 6:
        print(f"cell_models: no kit models in {arguments.model_dir}", file=sys.stderr)
        return 1

    modules = 0
    with open(arguments.output, "w") as output:
        for text in texts:
            output.write(text)
            output.write("\n")
            modules += len(MODULE.findall(text))
            for flavour in FLAVOURS:
                output.write(MODULE.sub(lambda match: match.group(1) + flavour, text))
                output.write("\n")
    print(f"cell_models: {modules} cells in {len(FLAVOURS) + 1} flavours written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
