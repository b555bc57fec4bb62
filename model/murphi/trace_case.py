#!/usr/bin/env python3
# ====================================================================
# trace_case.py : Murphi counterexample to a directed test case
# ====================================================================

import argparse
import os
import re
import sys

# --------------------------------------------------------------------
# Cases
# --------------------------------------------------------------------

CASES = {
    "SPEC_POP_AT_COMMIT": (
        "drop_source_fifo",
        "A DROP beat arrives while a DATA beat waits uncommitted in the "
        "refill buffer. The port must take the dropped source from the "
        "entry after the refill buffer, and lower that source's count."),
    "BUG_NO_QUOTA": (
        "slot_hoarding",
        "An idle port must never hold more than SLOT_QUOTA reply slots."),
    "BUG_RELEASE_AT_ARRIVAL": (
        "reply_other_port",
        "A reply granted on another port than the accepting one must "
        "return its slot to the pool, and held[] must follow."),
    "BUG_CLEAR_AT_READ": (
        "mark_during_refill_read",
        "A source stays marked until its refilled request commits, so a "
        "later request of that source never passes an outstanding refill read."),
    "BUG_WRITE_ERROR_FREE": (
        "write_error_order",
        "A write-error NAK leaves the ring entry in use until its SKIP beat, "
        "so the source FIFO stays in ring order."),
    "BUG_ENABLE_GATES_ALL": (
        "enable_cleared_marked",
        "Clearing the spill enable while a source is marked must not let "
        "that source's next request pass the spilled one."),
    "BUG_REFILL_BEHIND": (
        "full_ring_refill_first",
        "With the ring full and refilled requests waiting, the refill buffer "
        "must be presented ahead of a marked look-ahead head."),
    "SPEC_SPILL_IN_FLIGHT": (
        "spill_with_store_in_flight",
        "No spill grant while an older store request of the port is in "
        "flight, because store entries are freed in order."),
    "SPEC_SPILL_IN_REFILL": (
        "spill_grant_with_refill_beat",
        "No spill grant decided for a port in a cycle in which refill_valid "
        "of that port is visible."),
    "SPEC_SPILL_BACK_TO_BACK": (
        "spill_grant_back_to_back",
        "No spill grant decided for a port in a cycle in which its previous "
        "spill grant is visible."),
    "SPEC_SPILL_AT_OUTCOME": (
        "spill_grant_with_outcome",
        "No spill grant decided for a port in a cycle in which outcome_valid "
        "of that port is visible (a blocked outcome rewinds the port)."),
    "BUG_NO_REFILL_COPY": (
        "blocked_refill_replay",
        "A blocked refilled request is replayed from the refill buffer, "
        "which keeps it until commit."),
    "BUG_NO_EPOCH": (
        "squash_by_epoch",
        "Requests granted after a blocked one carry the old epoch and are "
        "discarded in the top with no outcome."),
    "BUG_TAKE_STALE_GRANT": (
        "grant_with_blocked_outcome",
        "A grant visible in the same cycle as a blocked outcome is ignored "
        "by the port."),
    "BUG_NEXT_VALID_EARLY": (
        "next_valid_marked",
        "head_req_next_valid is 0 when the next entry belongs to a marked "
        "source."),
}

# Cycle model inputs, in the order of the rule parameters
INPUT_NAMES = {
    "arrive": ("arrival", {"0": "-", "1": "src0", "2": "src1"}),
    "win": ("arbiter", {"true": "grant", "false": "-"}),
    "engine": ("engine", {"WAIT": "-", "ACCEPT": "accept", "BLOCK": "block"}),
    "send_refill": ("refill", {"true": "DATA", "false": "-"}),
    "spill_take": ("spill", {"true": "take", "false": "-"}),
}

RULE = re.compile(r'^Rule "([^"]+)"(.*) fired\.$')
ASSIGN = re.compile(r"^([A-Za-z_][\w.\[\]]*):(.*)$")


# --------------------------------------------------------------------
# Log parsing
# --------------------------------------------------------------------

def read_trace(path):
    lines = open(path).read().splitlines()
    start = None
    failure = None
    for number, line in enumerate(lines):
        if "error trace for" in line:
            start = number + 1
            break
        if "violated" in line:
            failure = line.strip().rstrip(":")
            start = number + 1
            break
    if start is None:
        sys.exit(f"{path}: no counterexample in the log")

    steps = []
    for line in lines[start:]:
        text = line.strip()
        if text.startswith("End of the error trace"):
            break
        if not text or text.startswith("-----"):
            continue
        if failure is None and not text.startswith(("Startstate", "Rule")) \
                and not ASSIGN.match(text):
            failure = text
            continue
        if text.startswith("Startstate"):
            steps.append(("reset", "", []))
            continue
        match = RULE.match(text)
        if match:
            steps.append((match.group(1), match.group(2).lstrip(", "), []))
            continue
        match = ASSIGN.match(text)
        if match and steps and match.group(2) != "Undefined":
            steps[-1][2].append(f"{match.group(1)}={match.group(2)}")
    return failure, steps


# --------------------------------------------------------------------
# Output
# --------------------------------------------------------------------

def cycle_inputs(params):
    values = dict(item.split(": ") for item in params.split(", ") if item)
    return [INPUT_NAMES[key][1].get(values.get(key, ""), "?")
            for key in INPUT_NAMES]


def write_case(out, model, switch, failure, steps):
    name, rule = CASES[switch]
    out.write(f"# {model}: {name}\n")
    out.write(f"# Rule checked : {rule}\n")
    out.write(f"# Broken by    : {switch} = 1\n")
    out.write(f"# Failure      : {failure}\n")
    out.write("# The correct design must end every request once, in order per source.\n\n")

    if model == "mbm_dispatch":
        header = ["cycle"] + [label for label, _ in INPUT_NAMES.values()]
        out.write("  ".join(f"{h:<8}" for h in header) + "registers loaded at the end of the cycle\n")
        cycle = 0
        for rule_name, params, changes in steps:
            if rule_name == "reset":
                out.write(f"{'reset':<10}" + " " * 50 + " ".join(changes) + "\n")
                continue
            cycle += 1
            columns = [str(cycle)] + cycle_inputs(params)
            out.write("  ".join(f"{c:<8}" for c in columns) + " ".join(changes) + "\n")
    else:
        out.write(f"{'step':<6}{'event':<52}state after the event\n")
        step = 0
        for rule_name, params, changes in steps:
            label = rule_name if not params else f"{rule_name} ({params})"
            if rule_name == "reset":
                out.write(f"{'reset':<58}" + " ".join(changes) + "\n")
                continue
            step += 1
            out.write(f"{step:<6}{label:<52}" + " ".join(changes) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("switch")
    parser.add_argument("log")
    parser.add_argument("directory")
    args = parser.parse_args()

    failure, steps = read_trace(args.log)
    path = os.path.join(args.directory, f"murphi_{CASES[args.switch][0]}.txt")
    with open(path, "w") as out:
        write_case(out, args.model, args.switch, failure, steps)


if __name__ == "__main__":
    main()
