#!/usr/bin/env python3
import argparse
import json
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/talca_wfs_pair.toml")
    parser.add_argument("--report", default="build/signoff/talca_wfs/report.json")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    if report.get("name") != "talca_wfs" or "power_mw" not in report.get("figures", {}):
        sys.exit(f"pair_power: FAIL {args.report} holds no power_mw figure of talca_wfs")
    if report.get("verdict") != "PASS":
        print(f"pair_power: note: the block's run reads {report.get('verdict')}")
    measured = round(float(report["figures"]["power_mw"]), 1)

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    try:
        stated = float(config["power"]["macro_mw"]["talca_wfs"])
    except KeyError:
        sys.exit(f"pair_power: FAIL {args.config} states no power.macro_mw.talca_wfs")

    line = f"macro_mw.talca_wfs = {measured:.1f}"
    if abs(stated - measured) > 0.05:
        sys.exit(f"pair_power: FAIL the pair counts {stated:.1f} mW an instance, "
                 f"the block's sign-off reads {measured:.1f} mW ({line})")
    print(f"pair_power: {line}, as the block's sign-off reads")


if __name__ == "__main__":
    main()
