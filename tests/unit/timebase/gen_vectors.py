#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : timebase test vectors from the model
# ============================================================================

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import timebase as tb  # noqa: E402

IDLE = dict(reset=0, wake_in=0, fn_load=0, fn_value=0, fn_frames=0, adjust=0, adjust_qbits=0)


class Run:
    """Inputs of each cycle with the model state that they meet."""

    def __init__(self):
        self.state = tb.reset()
        self.cycles = []
        self.wake = 0

    def cycle(self, **inputs):
        values = dict(IDLE, wake_in=self.wake)
        values.update(inputs)
        if values["reset"]:
            self.state = tb.reset()
            expected = tb.outputs(self.state)
        else:
            expected = tb.outputs(self.state)
            step_inputs = {key: value for key, value in values.items() if key != "reset"}
            self.state = tb.step(self.state, **step_inputs)
        self.cycles.append((values, expected))

    def idle(self, count):
        for _ in range(count):
            self.cycle()

    def position(self, state=None):
        state = state or self.state
        return tb.QBITS * state["slot"] + state["qbit"]

    def jump(self, target):
        """Adjust so that Q equals target after the correction is applied."""
        ahead = tb.step(tb.step(self.state, wake_in=self.wake), wake_in=self.wake)
        s = 1 if ahead["p"] == tb.PRESCALE - 1 else 0
        shift = (self.position(ahead) + s - target) % tb.FRAME_QBITS
        if shift >= 2048:
            shift -= tb.FRAME_QBITS
        if shift < -2048:
            self.cycle(adjust=1, adjust_qbits=(-2048) & 0xFFF)
            self.idle(3)
            self.jump(target)
            return
        self.cycle(adjust=1, adjust_qbits=shift & 0xFFF)
        self.idle(2)
        assert self.position() == target, (self.position(), target)

    def until(self, condition, limit=400000):
        for _ in range(limit):
            if condition(self.state):
                return
            self.cycle()
        raise RuntimeError("condition not reached")


def boundary_ahead(state):
    return state["p"] == tb.PRESCALE - 1 and state["qbit"] == tb.QBITS - 1 and state["slot"] == tb.SLOTS - 1


def scripted(run):
    # wake edges, held levels and a single-cycle pulse
    run.idle(10)
    for level, length in ((1, 5), (0, 3), (1, 1), (0, 1), (1, 40), (0, 2)):
        run.wake = level
        run.idle(length)

    # quarter-bit strobes, then a timeslot and a frame boundary
    run.idle(300)
    run.jump(620)
    run.idle(6 * tb.PRESCALE)
    run.jump(tb.FRAME_QBITS - 3)
    run.idle(4 * tb.PRESCALE)

    # corrections at the extremes and in consecutive cycles
    for shift in (-2048, 2047, 0, 1, -1, 625, -625, 1250, -1250, 1875, -1875, 624, -626):
        run.cycle(adjust=1, adjust_qbits=shift & 0xFFF)
        run.idle(5)
    run.cycle(adjust=1, adjust_qbits=5)
    run.cycle(adjust=1, adjust_qbits=(-700) & 0xFFF)
    run.cycle(adjust=1, adjust_qbits=1300)
    run.idle(10)

    # correction applied in a cycle with s = 1, and on a count boundary
    run.until(lambda state: state["p"] == tb.PRESCALE - 3)
    run.cycle(adjust=1, adjust_qbits=(-3) & 0xFFF)
    run.idle(80)
    run.jump(tb.FRAME_QBITS - 2)
    run.until(lambda state: state["qbit"] == tb.QBITS - 1 and state["p"] == tb.PRESCALE - 3)
    run.cycle(adjust=1, adjust_qbits=(-40) & 0xFFF)
    run.idle(200)

    # superframe and hyperframe wrap: load T1 2047, T2 16, T3 41, nine frames on
    run.cycle(fn_load=1, fn_value=tb.reduced_value(2047, 16, 41), fn_frames=9)
    run.idle(20)
    assert (run.state["t1"], run.state["t2"], run.state["t3"]) == (2047, 25, 50)
    run.jump(tb.FRAME_QBITS - 2)
    run.idle(3 * tb.PRESCALE)
    assert (run.state["t1"], run.state["t2"], run.state["t3"]) == (0, 0, 0)

    # longest load, with a count boundary 112 cycles into the stepping
    run.jump(tb.FRAME_QBITS - 2)
    run.until(lambda state: run.position(state) == tb.FRAME_QBITS - 2 and state["p"] == tb.PRESCALE - 41)
    loaded = tb.reduced_value(1000, 3, 21)
    run.cycle(fn_load=1, fn_value=loaded, fn_frames=255)
    run.idle(300)
    assert tb.frame_number(run.state["t1"], run.state["t2"], run.state["t3"]) == \
        tb.frame_number(*tb.load_value(loaded)) + 256

    # load in the cycle of a count boundary, and in the cycle before it
    for lead in (0, 1):
        run.jump(tb.FRAME_QBITS - 2)
        run.until(lambda state, lead=lead: state["p"] == tb.PRESCALE - 1 - lead
                  and run.position(state) == tb.FRAME_QBITS - 1)
        run.cycle(fn_load=1, fn_value=tb.reduced_value(77, 12, 31), fn_frames=3)
        run.idle(10)
        assert tb.frame_number(run.state["t1"], run.state["t2"], run.state["t3"]) == \
            tb.frame_number(77, 12, 31) + 4

    # a new load during stepping
    run.cycle(fn_load=1, fn_value=tb.reduced_value(5, 5, 1), fn_frames=200)
    run.idle(50)
    run.cycle(fn_load=1, fn_value=tb.reduced_value(6, 6, 11), fn_frames=2)
    run.idle(10)

    # reset in mid-run, then the first cycle after it
    run.jump(3000)
    run.idle(100)
    run.wake = 1
    for _ in range(3):
        run.cycle(reset=1)
    run.idle(80)
    run.wake = 0
    run.idle(10)


def randomized(run, rng, count):
    for _ in range(count):
        run.wake = rng.random() < 0.5 if rng.random() < 0.02 else run.wake
        draw = rng.random()
        if draw < 0.002:
            run.cycle(adjust=1, adjust_qbits=rng.randrange(4096))
        elif draw < 0.0025:
            run.jump(tb.FRAME_QBITS - rng.randrange(1, 4))
        elif draw < 0.003:
            run.cycle(fn_load=1, fn_value=rng.randrange(1 << 19), fn_frames=rng.randrange(256))
        else:
            run.cycle()


def check_frame_arithmetic(rng):
    """The counter advance agrees with FN + 1 on random and boundary frames."""
    numbers = [rng.randrange(tb.HYPERFRAME) for _ in range(20000)]
    numbers += [tb.SUPERFRAME - 1, tb.HYPERFRAME - 1, 0]
    for number in numbers:
        after = tb.advance_frame(*tb.frame_parts(number))
        assert after == tb.frame_parts(number + 1), number
        assert tb.frame_number(*tb.frame_parts(number)) == number


def pack(values, expected):
    inputs = (values["reset"] << 42) | (values["wake_in"] << 41) | (values["fn_load"] << 40)
    inputs |= (values["fn_value"] << 21) | (values["fn_frames"] << 13)
    inputs |= (values["adjust"] << 12) | values["adjust_qbits"]
    outputs = (expected["wake"] << 39) | (expected["qbit"] << 29) | (expected["slot"] << 26)
    outputs |= (expected["t1"] << 15) | (expected["t2"] << 10) | (expected["t3"] << 4)
    outputs |= (expected["frame_tick"] << 3) | (expected["qbit_strobe"] << 2)
    outputs |= (expected["slot_strobe"] << 1) | expected["frame_strobe"]
    return (inputs << 40) | outputs


def main():
    path = Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    check_frame_arithmetic(rng)
    run = Run()
    scripted(run)
    randomized(run, rng, 30000)
    lines = [f"{pack(values, expected):021x}" for values, expected in run.cycles]
    path.write_text("\n".join(lines) + "\n")
    print(len(run.cycles))


if __name__ == "__main__":
    main()
