#!/usr/bin/env python3
"""Timeline check of the factor: every dependency of the clusters against the lane pipeline.

Run with no arguments: it prints the smallest pivot-to-critical distance of every row that
passes, and checks the timeline at that distance, at the chain limit and at random mixes.
"""

import random
import sys

# pipeline offsets in clock edges from the issue edge
READ_EDGE = 1          # macro and lane store read
BROADCAST_EDGE = 2     # broadcast register
ACC_EDGE = 8           # accumulator
WRITE_EDGE = 10        # lane store, set macro or result buffer written
RECIP_DONE = 8         # r_i in the reciprocal register, after the accumulator edge
SCALER_DONE = 11       # l_{i+1,i} in the broadcast register, after the accumulator edge
CHAIN_LIMIT = 16       # accumulator edge to first use (broadcast edge + 2)
FIRST_USE = BROADCAST_EDGE + 2

LANES = 8


def element(row, col):
    return row * (row + 1) // 2 + col


def pass_columns(lane, high):
    return 15 - lane if high else lane


def cluster(j):
    """Row-steps of cluster j: (kind, pass_high, row, terms)."""
    steps = []
    if j == 0:
        steps.append(("row", False, 0, 1))
        steps.append(("row", True, 0, 1))
        return steps
    if j <= 6:
        steps.append(("row", False, j, j + 1))
        if j - 1 <= 5:
            steps.append(("scale", False, j - 1, 1))
        steps.append(("scale", True, j - 1, 1))
        steps.append(("row", True, j, j + 1))
        return steps
    if j == 7:
        steps.append(("row", True, 7, 8))
        steps.append(("scale", True, 6, 1))
        steps.append(("row", False, 7, 8))
        return steps
    steps.append(("row", True, j, j + 1))
    if j - 1 <= 13:
        steps.append(("scale", True, j - 1, 1))
    return steps


def pivot_pass_high(row):
    return row >= 8


def active(lane, high, threshold):
    return pass_columns(lane, high) >= threshold


def drain_order():
    """Result-buffer entries by column, lowest first."""
    order = []
    for column in range(16):
        if column <= 7:
            order.append((column, False))
        else:
            order.append((15 - column, True))
    return order


def simulate(delays, verbose=False):
    """delays[j] = issue of cluster j's critical term minus issue of row j-1's pivot term."""
    errors = []
    t = 0
    store_written = {}      # (lane, column, row) -> write edge
    gram_written = {}       # element -> write edge
    reads = []              # (read edge, element, what)
    buffer_entries = []     # (valid edge, lane, high, element)
    recip_events = []       # (edge, source, element), r_i and l_{i+1,i}
    broadcast_reads = {}    # read edge -> gram word
    scale_reads_r = []      # (broadcast edge, row)
    r_valid = {}            # row -> edge r_i lands in the reciprocal register
    pivot_issue = {}
    critical_issue = {}
    slot = 0
    issue_log = []

    for j in range(16):
        steps = cluster(j)
        if j == 0:
            start = 0
        else:
            first_len = steps[0][3]
            critical = pivot_issue[j - 1] + delays[j]
            start = critical - (first_len - 1)
            if start < slot:
                errors.append(f"cluster {j} starts at {start}, before the previous cluster ends at {slot}")
                start = slot
                critical = start + first_len - 1
            critical_issue[j] = critical
            chain = critical + FIRST_USE - (pivot_issue[j - 1] + ACC_EDGE)
            if chain > CHAIN_LIMIT:
                errors.append(f"row {j}: chain {chain} cycles")
        t = start
        for kind, high, row, terms in steps:
            for term in range(terms):
                issue = t + term
                issue_log.append((issue, kind, high, row, term))
                if kind == "row":
                    last = term == terms - 1
                    operand_row = row if term == 0 else term - 1
                    for lane in range(LANES):
                        if not active(lane, high, row):
                            continue
                        column = pass_columns(lane, high)
                        if term > 0:
                            written = store_written.get((lane, column, operand_row))
                            if written is None or issue + READ_EDGE <= written:
                                errors.append(f"row {row} col {column}: y_{operand_row} read at {issue + READ_EDGE}, written {written}")
                    if term > 0 and term < terms - 1:
                        k = term - 1
                        reads.append((issue + READ_EDGE, element(row, k), f"l_{row}{k}"))
                        broadcast_reads[issue + READ_EDGE] = element(row, k) // 2
                    if term == terms - 1 and row > 0:
                        if issue + BROADCAST_EDGE < pivot_issue[row - 1] + ACC_EDGE + SCALER_DONE:
                            errors.append(f"row {row}: critical element used before the scaler ends")
                    if last:
                        for lane in range(LANES):
                            if active(lane, high, row):
                                store_written[(lane, pass_columns(lane, high), row)] = issue + WRITE_EDGE
                        if high == pivot_pass_high(row):
                            pivot_issue[row] = issue
                else:
                    scale_reads_r.append((issue + BROADCAST_EDGE, row))
                    for lane in range(LANES):
                        if not active(lane, high, row + 2):
                            continue
                        column = pass_columns(lane, high)
                        written = store_written.get((lane, column, row))
                        if written is None or issue + READ_EDGE <= written:
                            errors.append(f"scale row {row} col {column}: y read at {issue + READ_EDGE}, written {written}")
                        buffer_entries.append([issue + WRITE_EDGE, lane, high, element(column, row)])
            t += terms
        slot = t
        row_done = j
        acc = pivot_issue[row_done] + ACC_EDGE
        r_valid[row_done] = acc + RECIP_DONE
        recip_events.append((acc + RECIP_DONE, "r", element(row_done, row_done)))
        if row_done < 15:
            recip_events.append((acc + SCALER_DONE, "crit", element(row_done + 1, row_done)))

    # the reciprocal register must hold r_i when the scaling reads it
    for edge, row in scale_reads_r:
        if edge <= r_valid[row]:
            errors.append(f"scale row {row}: r_{row} not ready at {edge}")
        if row + 1 in r_valid and edge > r_valid[row + 1]:
            errors.append(f"scale row {row}: r_{row} overwritten before {edge}")

    # drain: one write register, lanes by column, then the critical element, then r
    priority = {(lane, high): index for index, (lane, high) in enumerate(drain_order())}
    pending = []
    recip_pending = {"crit": None, "r": None}
    recip_queue = sorted(recip_events)
    entries = sorted(buffer_entries)
    register = None
    occupied = set()
    edge = 0
    end = max(e[0] for e in entries) + 200
    while edge < end:
        # what becomes pending at this edge
        while entries and entries[0][0] <= edge:
            entry = entries.pop(0)
            if (entry[1], entry[2]) in occupied:
                errors.append(f"result buffer of lane {entry[1]} still full at {edge}")
            occupied.add((entry[1], entry[2]))
            pending.append(entry)
        while recip_queue and recip_queue[0][0] <= edge:
            when, source, elem = recip_queue.pop(0)
            if recip_pending[source] is not None:
                errors.append(f"{source} for element {recip_pending[source]} overwritten at {edge}")
            recip_pending[source] = elem
        # the write register writes at edge+1 unless the broadcast reads its word then
        wrote = False
        if register is not None:
            if broadcast_reads.get(edge + 1) == register[1] // 2:
                pass
            else:
                gram_written[register[1]] = edge + 1
                register = None
                wrote = True
        if register is None:
            choice = None
            if pending:
                pending.sort(key=lambda e: priority[(e[1], e[2])])
                entry = pending.pop(0)
                occupied.discard((entry[1], entry[2]))
                choice = ((entry[1], entry[2]), entry[3])
            elif recip_pending["crit"] is not None:
                choice = (None, recip_pending["crit"])
                recip_pending["crit"] = None
            elif recip_pending["r"] is not None:
                choice = (None, recip_pending["r"])
                recip_pending["r"] = None
            if choice is not None:
                register = choice
        edge += 1

    for read_edge, elem, what in reads:
        written = gram_written.get(elem)
        if written is None or read_edge <= written:
            errors.append(f"{what} read at {read_edge}, written {written}")

    finish = max(gram_written.values())
    if verbose:
        for row in range(1, 16):
            print(f"row {row:2d}: critical at {critical_issue[row]}, pivot of row {row - 1} at {pivot_issue[row - 1]}")
        print(f"factor ends at edge {finish}; {len(issue_log)} issue slots")
    return errors, finish, len(issue_log)


def main():
    limit = CHAIN_LIMIT + ACC_EDGE - FIRST_USE
    least = [0] + [17] * 15
    # raise each row's distance until the earliest timeline passes
    for _ in range(40):
        errors, _, _ = simulate(least)
        if not errors:
            break
        moved = False
        # raise the row of the first failing dependency by one
        for j in range(1, 16):
            trial = list(least)
            trial[j] += 1
            if len(simulate(trial)[0]) < len(errors):
                least = trial
                moved = True
                break
        if not moved:
            print("cannot repair:", errors[:5])
            return 1
    errors, finish, slots = simulate(least, verbose=True)
    print("least distances:", least[1:])
    status = 0
    if errors:
        print("FAIL at least distances:", errors[:10])
        status = 1
    for name, delays in [("latest", [0] + [limit] * 15)]:
        errors, finish, _ = simulate(delays)
        print(f"{name}: {'pass' if not errors else 'FAIL ' + str(errors[:5])}, ends at {finish}")
        status |= bool(errors)
    rng = random.Random(1)
    failed = 0
    for _ in range(300):
        delays = [0] + [rng.randint(least[j], limit) for j in range(1, 16)]
        errors, _, _ = simulate(delays)
        if errors:
            failed += 1
            if failed == 1:
                print("random mix FAIL:", delays, errors[:5])
    print(f"random mixes: {300 - failed} of 300 pass")
    status |= bool(failed)
    print(f"issue slots: {slots}")
    return status


if __name__ == "__main__":
    sys.exit(main())
