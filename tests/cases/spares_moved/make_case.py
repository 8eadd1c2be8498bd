import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--set", type=int, default=0)
    parser.add_argument("--dx", type=float, default=48.0)
    args = parser.parse_args()

    with open(args.plan) as handle:
        plan = json.load(handle)
    sets = plan.get("spares", {}).get("sets")
    if not sets or args.set >= len(sets):
        sys.exit(f"make_case: {args.plan} has no spare set {args.set}")
    sets[args.set][0] = round(sets[args.set][0] + args.dx, 4)
    plan["spares"]["reach_um"] = 20.0
    with open(args.out, "w") as handle:
        json.dump(plan, handle, indent=2)


if __name__ == "__main__":
    main()
