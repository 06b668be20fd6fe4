#!/usr/bin/env python3
# ==========================================================================
# test_model.py    Hand-computed checks of the reference model
# ==========================================================================

import pathlib
import sys
import traceback

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gpe_model as gm  # noqa: E402

ONE = 1 << 30


def engine_with(records, frames):
    engine = gm.Engine()
    for (qubit, gate_type), fields in records.items():
        engine.load_calibration(gm.record_index(qubit, gate_type), gm.record_word(**fields))
    for (lane, frame), (frequency, phase) in frames.items():
        engine.load_frame(gm.frame_address(lane, frame), gm.frame_word(frequency, phase))
    return engine


def record(action, frame, amplitude=1000, offset=0, envelope=0x5A, duration=0x40):
    return dict(action=action, envelope=envelope, amplitude=amplitude, duration=duration,
                frame=frame, offset=offset)


# --------------------------------------------------------------------------
# Actions
# --------------------------------------------------------------------------

def test_pulse():
    # Qubit 0x23 is lane 2; phase 0x10000 * 16 + 0x100 + 0x20000 = 0x120100
    engine = engine_with({(0x23, 0): record(gm.PULSE, 5, amplitude=1000, offset=2)},
                         {(2, 5): (0x0001_0000, 0x0000_0100)})
    engine.gate(gm.gate_word(0, 0x23, ONE >> 1, 0x7777_0000_0010))
    assert engine.pulses[2] == [(0x7777_0000_0010 << 64 | 0x1201 << 40 | 500 << 24
                                 | 0x5A << 16 | 0x40, False)]
    assert engine.frames[gm.frame_address(2, 5)] == gm.frame_word(0x0001_0000, 0x100)


def test_pulse_phase_wraps():
    # 0xFFFFFFFF * 2 + 3 = 1 modulo 2^32, so the top 24 bits are 0
    engine = engine_with({(0, 0): record(gm.PULSE, 0, offset=0xFFFF)},
                         {(0, 0): (0xFFFF_FFFF, 3)})
    engine.gate(gm.gate_word(0, 0, ONE, 0x1234_0000_0002))
    pulse = gm.split_pulse(engine.pulses[0][0][0])
    assert pulse["phase"] == (1 + 0xFFFF_0000) >> 8 == 0xFFFF00
    assert pulse["start"] == 0x1234_0000_0002
    assert pulse["amplitude"] == 1000


def test_virtual_z():
    engine = engine_with({(0x70, 1): record(gm.VIRTUAL_Z, 63)},
                         {(7, 63): (0xABCD, 0xFFFF_FFF0)})
    engine.gate(gm.gate_word(1, 0x70, 0x20, 5))
    assert engine.frames[gm.frame_address(7, 63)] == gm.frame_word(0xABCD, 0x10)
    assert engine.pulses == [[] for _ in range(8)]


def test_freq_set_keeps_phase_continuous():
    # acc += (100 - 40) * 1000, and a pulse at t = 1000 sees 100 * 1000 + 5 either way
    engine = engine_with({(0x10, 2): record(gm.FREQ_SET, 3),
                          (0x10, 0): record(gm.PULSE, 3)},
                         {(1, 3): (100, 5)})
    engine.gate(gm.gate_word(2, 0x10, 40, 1000))
    assert engine.frames[gm.frame_address(1, 3)] == gm.frame_word(40, 60005)
    engine.gate(gm.gate_word(0, 0x10, ONE, 1000))
    assert gm.split_pulse(engine.pulses[1][0][0])["phase"] == 100005 >> 8

    # Raising the frequency folds a negative difference modulo 2^32
    engine.gate(gm.gate_word(2, 0x10, 100, 1001))
    assert engine.frames[gm.frame_address(1, 3)] == gm.frame_word(100, (60005 - 60 * 1001) & gm.MASK32)


def test_two_qubit():
    # Frame A is lane 2 frame 5, frame B lane 6 frame 9 with increment 1 << 9
    angle = 6 << 29 | 9 << 23 | 1
    engine = engine_with({(0x20, 3): record(gm.TWO_QUBIT, 5, amplitude=-1234, offset=0x0003)},
                         {(2, 5): (0x10, 0x1000_0000), (6, 9): (0x77, 0xFFFF_FF00)})
    engine.gate(gm.gate_word(3, 0x20, angle, 0x100))
    pulse = gm.split_pulse(engine.pulses[2][0][0])
    assert pulse["phase"] == (0x10 * 0x100 + 0x1000_0000) >> 8
    assert pulse["amplitude"] == -1234
    assert engine.frames[gm.frame_address(2, 5)] == gm.frame_word(0x10, 0x1003_0000)
    assert engine.frames[gm.frame_address(6, 9)] == gm.frame_word(0x77, 0xFFFF_FF00 + 0x200 - (1 << 32))
    assert engine.pulses[6] == []


def test_two_qubit_same_frame():
    engine = engine_with({(0x20, 3): record(gm.TWO_QUBIT, 5, offset=0x0003)},
                         {(2, 5): (0x10, 0x20)})
    engine.gate(gm.gate_word(3, 0x20, 2 << 29 | 5 << 23 | 1, 0x100))
    assert engine.counters[gm.ERR_SAME_FRAME] == 1
    assert engine.pulses[2] == []
    assert engine.frames[gm.frame_address(2, 5)] == gm.frame_word(0x10, 0x20)


# --------------------------------------------------------------------------
# Amplitude
# --------------------------------------------------------------------------

def test_rounding_half_up():
    assert gm.scale_amplitude(3, ONE >> 1) == 2
    assert gm.scale_amplitude(-3, ONE >> 1) == -1
    assert gm.scale_amplitude(1, ONE >> 1) == 1
    assert gm.scale_amplitude(-1, ONE >> 1) == 0
    assert gm.scale_amplitude(1000, 3) == 0
    assert gm.scale_amplitude(-1000, -ONE) == 1000


def test_saturation():
    assert gm.scale_amplitude(32767, 1 << 31) == -32768
    assert gm.scale_amplitude(-32768, 1 << 31) == 32767
    assert gm.scale_amplitude(32767, ONE) == 32767
    assert gm.scale_amplitude(-32768, ONE) == -32768
    assert gm.scale_amplitude(20000, 0x7000_0000) == 32767
    assert gm.scale_amplitude(-20000, 0x7000_0000) == -32768


# --------------------------------------------------------------------------
# Start-time order
# --------------------------------------------------------------------------

def test_modulo_compare():
    assert gm.earlier(5, 6)
    assert not gm.earlier(6, 6)
    assert not gm.earlier(6, 5)
    assert gm.earlier(gm.MASK48, 0)
    assert gm.earlier(1, 1 << 47)
    assert not gm.earlier(0, 1 << 47)
    assert not gm.earlier(1 << 47, 0)


def test_order_errors_and_first_gate():
    engine = engine_with({(0, 1): record(gm.VIRTUAL_Z, 0)}, {(0, 0): (0, 0)})
    for start in (0xFFFF_0000_0000, 0x10, 0xFFFF_0000_0001, 0x10, 0x11):
        engine.gate(gm.gate_word(1, 0, 1, start))
    assert engine.counters[gm.ERR_ORDER] == 1
    assert engine.highest == 0x11
    assert engine.frames[0] == gm.frame_word(0, 5)

    # A core reset forgets the highest start but keeps the memories
    engine.reset_core()
    engine.gate(gm.gate_word(1, 0, 1, 0x8000_0000_0000))
    assert engine.counters[gm.ERR_ORDER] == 0
    assert engine.counters[gm.GATE_COUNT] == 1
    assert engine.frames[0] == gm.frame_word(0, 6)


def test_field_error_is_discarded():
    engine = engine_with({(0, 1): record(gm.VIRTUAL_Z, 0)}, {(0, 0): (0, 0)})
    engine.gate(gm.gate_word(1, 0, 1, 100))
    engine.gate(gm.gate_word(1, 0, 1, 50, reserved=0x20))
    assert engine.counters[gm.ERR_FIELD] == 1
    assert engine.counters[gm.ERR_ORDER] == 0
    assert engine.counters[gm.GATE_COUNT] == 2
    assert engine.frames[0] == gm.frame_word(0, 1)


# --------------------------------------------------------------------------
# Runner without pytest
# --------------------------------------------------------------------------

def main():
    tests = [(name, test) for name, test in sorted(globals().items())
             if name.startswith("test_") and callable(test)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS", name)
        except Exception:
            failed += 1
            print("FAIL", name)
            traceback.print_exc()
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
