#!/usr/bin/env python3
"""Targets of the requirements that the sign-off command does not measure, one line each."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "targets"))

import channels  # noqa: E402
import ir_drop  # noqa: E402
import latency  # noqa: E402
import outline  # noqa: E402
import pin_plan  # noqa: E402
import slvt  # noqa: E402
import views  # noqa: E402

# The targets that span both levels are judged with the top.
TARGETS = {
    "xf_station": [
        ("slvt", slvt, "xf_station"),
        ("outline", outline, "xf_station"),
    ],
    "xf_core": [
        ("slvt", slvt, "xf_core"),
        ("channels", channels, "xf_core"),
        ("latency", latency, "xf_core"),
        ("ir_drop", ir_drop, "xf_core"),
        ("pin_plan", pin_plan, "xf_core"),
    ],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=[*TARGETS, "all"])
    level = parser.parse_args().level

    failed = 0
    for name in TARGETS if level == "all" else [level]:
        for target, module, measured in TARGETS[name]:
            try:
                result = views.measure(lambda: module.check(**module.inputs(measured)))
            except Exception as error:
                result = views.Result("CANNOT RUN", f"{type(error).__name__}: {error}")
            failed += result.status != "PASS"
            sources = f"  [{', '.join(result.sources)}]" if result.sources else ""
            print(f"{result.status:<10} {name:<10} {target:<9} {result.figure}{sources}", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
