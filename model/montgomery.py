import argparse
import random
import sys
from dataclasses import dataclass

from model.ulladulla_model import (
    LIMB_BITS, LIMB_MASK, OP_MAC, OP_MAC_FOLD, OP_MAC_LOW, SLOT_LIMBS, SLOT_WINDOWS,
    STATUS_DONE, WINDOW_LIMBS, WINDOW_MASK, UlladullaModel, config_fold_clear, encode_mac, int_to_limbs,
    limbs_to_int)

OPERAND_BITS = SLOT_LIMBS * LIMB_BITS
ROWS = SLOT_LIMBS
CONTEXT = 0
A_SLOT = 0
N_SLOT = 1
T_SLOT = 2
FOLD_SLOT = T_SLOT + 1
A_CARRY = 2 * CONTEXT
M_CARRY = 2 * CONTEXT + 1

ISSUE_INTERVAL = 4
LATENCY = 12
WRITE_EDGE = 11


@dataclass(frozen=True)
class Step:
    row: int
    stage: str  # "A" multiplies a by b_i, "M" adds m * N
    window: int
    command: int
    reads: frozenset
    writes: frozenset


def slot_limbs(slot, first, count):
    return frozenset(SLOT_LIMBS * slot + first + index for index in range(count))


def row_schedule(row):
    steps = []
    for window in range(SLOT_WINDOWS):
        opcode = OP_MAC_LOW if window == 0 else OP_MAC
        addend_limb = WINDOW_LIMBS * window + 1
        command = encode_mac(opcode, A_CARRY, window == 0, A_SLOT, window,
                             T_SLOT, addend_limb, T_SLOT, window)
        reads = (slot_limbs(A_SLOT, WINDOW_LIMBS * window, WINDOW_LIMBS)
                 | slot_limbs(T_SLOT, addend_limb, WINDOW_LIMBS))
        writes = slot_limbs(T_SLOT, WINDOW_LIMBS * window, WINDOW_LIMBS)
        steps.append(Step(row, "A", window, command, reads, writes))

    for window in range(SLOT_WINDOWS):
        last = window == SLOT_WINDOWS - 1
        opcode = OP_MAC_FOLD if last else OP_MAC
        command = encode_mac(opcode, M_CARRY, window == 0, N_SLOT, window,
                             T_SLOT, WINDOW_LIMBS * window, T_SLOT, window)
        reads = (slot_limbs(N_SLOT, WINDOW_LIMBS * window, WINDOW_LIMBS)
                 | slot_limbs(T_SLOT, WINDOW_LIMBS * window, WINDOW_LIMBS))
        writes = slot_limbs(T_SLOT, WINDOW_LIMBS * window, WINDOW_LIMBS + int(last))
        steps.append(Step(row, "M", window, command, reads, writes))
    return steps


def schedule(rows=ROWS):
    return [step for row in range(rows) for step in row_schedule(row)]


def acceptance_edges(steps):
    """Return the acceptance edge of every step and the number of read-after-write holds."""
    edges = []
    holds = 0
    quotient_ready = 0
    for index, step in enumerate(steps):
        edge = edges[-1] + ISSUE_INTERVAL if edges else 0

        # The core cannot send m before it has sampled the low limb that gives it.
        if step.stage == "M" and step.window == 0:
            edge = max(edge, quotient_ready)

        for older in range(index - 1, -1, -1):
            write_edge = edges[older] + WRITE_EDGE
            if write_edge < edge:
                break
            if write_edge >= edge and steps[older].writes & step.reads:
                holds += 1
                edge = (write_edge // ISSUE_INTERVAL + 1) * ISSUE_INTERVAL

        edges.append(edge)
        if step.stage == "A" and step.window == 0:
            quotient_ready = edge + LATENCY
    return edges, holds


def cycle_count(steps):
    edges, _ = acceptance_edges(steps)
    return edges[-1] + LATENCY


def load_operands(model, a, modulus):
    for window in range(SLOT_WINDOWS):
        model.l2_write(SLOT_WINDOWS * A_SLOT + window,
                       (a >> (LIMB_BITS * WINDOW_LIMBS * window)) & WINDOW_MASK)
        model.l2_write(SLOT_WINDOWS * N_SLOT + window,
                       (modulus >> (LIMB_BITS * WINDOW_LIMBS * window)) & WINDOW_MASK)
        model.l2_write(SLOT_WINDOWS * T_SLOT + window, 0)
    model.l2_write(SLOT_WINDOWS * FOLD_SLOT, 0)


def read_result(model):
    limbs = []
    for window in range(SLOT_WINDOWS):
        limbs += int_to_limbs(model.l2_read(SLOT_WINDOWS * T_SLOT + window), WINDOW_LIMBS)
    limbs.append(int_to_limbs(model.l2_read(SLOT_WINDOWS * FOLD_SLOT), 1)[0])

    # The fold bit has no port of its own, so it is taken from the model state.
    return limbs_to_int(limbs[1:]) | model.fold_bit(CONTEXT) << OPERAND_BITS


def montgomery_multiply(model, a, b, modulus, rows=ROWS):
    """Run the schedule on the model.

    Return T and one (step, multiplier, result, dependent) record per command.
    """
    n_prime = -pow(modulus, -1, 1 << LIMB_BITS) & LIMB_MASK
    load_operands(model, a, modulus)
    trace = []

    result = model.execute(config_fold_clear(CONTEXT))
    trace.append((None, 0, result, False))

    quotient = 0
    for step in schedule(rows):
        if step.stage == "A":
            multiplier = (b >> (LIMB_BITS * step.row)) & LIMB_MASK
        else:
            multiplier = quotient
        result = model.execute(step.command, multiplier)
        if result.status != STATUS_DONE or result.check_error:
            raise RuntimeError(f"row {step.row} pass {step.stage} window {step.window}: {result}")
        if step.stage == "A" and step.window == 0:
            quotient = result.carry * n_prime & LIMB_MASK
        trace.append((step, multiplier, result, model.last_dependent))
    return read_result(model), trace


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.montgomery")
    parser.add_argument("--rows", type=int, default=ROWS)
    arguments = parser.parse_args(argv)

    generator = random.Random(4096)
    modulus = generator.getrandbits(OPERAND_BITS) | 1 << (OPERAND_BITS - 1) | 1
    a = generator.randrange(modulus)
    b = generator.randrange(modulus)

    model = UlladullaModel()
    _, trace = montgomery_multiply(model, a, b, modulus, arguments.rows)
    edges, _ = acceptance_edges(schedule(arguments.rows))
    print("edge  command   multiplier        result_carry      status check")
    for index, (step, multiplier, result, _) in enumerate(trace):
        edge = "-" if step is None else str(edges[index - 1])
        command = config_fold_clear(CONTEXT) if step is None else step.command
        print(f"{edge:>5} {command:08x}  {multiplier:016x}  {result.carry:016x}  "
              f"{result.status}      {result.check_code:02x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
