# ============================================================================
# compare_flat.py  Worst slack of two flat timing runs compared
# ============================================================================
"""usage: compare_flat.py REFERENCE CANDIDATE SESSION ...

REFERENCE and CANDIDATE are folders that hold SESSION.log for each session
(func_slow and so on).
"""

import os
import re
import sys

LIMIT_PS = 1.0


def worst_slack(folder, check, session):
    path = os.path.join(folder, session + ".log")
    if not os.path.exists(path):
        return None, f"no {path}"
    pattern = re.compile(rf"^(PASS|FAIL) +{check} +{session} +WNS (-?[0-9.]+) ps, TNS (-?[0-9.]+) ps$")
    with open(path) as log:
        for line in log:
            match = pattern.match(line.rstrip("\n"))
            if match:
                return float(match.group(2)), None
    return None, f"no {check} figure in {path}"


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    reference, candidate, sessions = sys.argv[1], sys.argv[2], sys.argv[3:]
    failures = 0

    for session in sessions:
        for check in ("setup", "hold"):
            item = f"{check} {session}"
            expected, problem = worst_slack(reference, check, session)
            if problem is None:
                found, problem = worst_slack(candidate, check, session)
            if problem is not None:
                print(f"FAIL {item:<20} {problem}")
                failures += 1
                continue
            difference = found - expected
            ok = abs(difference) <= LIMIT_PS
            failures += not ok
            print(f"{'PASS' if ok else 'FAIL'} {item:<20} reference {expected:9.1f} ps, "
                  f"candidate {found:9.1f} ps, difference {difference:+.1f} ps (at most {LIMIT_PS} ps)")

    print(f"compare_flat: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
