import os
import random
import sys
from fractions import Fraction

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ec_model as em
import gen_tile_vectors as gen

W_LIMIT = 3841
ECHO_BEFORE_MIN = 1000.0
ECHO_AFTER_MAX = 1.0


def fresh_tile(taps=20, **held):
    tile = em.Tile(taps)
    for _ in range(3):
        tile.step({"rst_n": 0})
    tile.step({"rst_n": 1})
    port = {"rst_n": 1}
    port.update(held)
    return tile, port


def run(tile, port, cycles, **extra):
    seen = None
    for _ in range(cycles):
        step_port = dict(port)
        step_port.update(extra)
        seen = tile.step(step_port)
    return seen


def pole_port(section, powers):
    names = ("pole_a", "pole_a2", "pole_a3", "pole_a4")
    port = {"pole_load": 1, "pole_section": section}
    port.update({name: em.unsigned(value, 18) for name, value in zip(names, powers)})
    return port


def lookahead_run(pole, inputs):
    powers = em.pole_powers(pole)
    states = [0, 0, 0, 0]
    history = [0, 0, 0]
    for u in inputs:
        v = em.tail_input(u, history[-1], history[-2], history[-3], powers)
        states.append(em.tail_state(states[-4], v, powers[3]))
        history.append(u)
    return powers, states[4:]


# lookahead recursion

@pytest.mark.parametrize("pole", [0, 78643, 127140, 130560, -130560, -65536, 131071])
def test_lookahead_against_exact_recursion(pole):
    rng = random.Random(pole)
    inputs = [rng.choice(range(-15, 16, 2)) for _ in range(3000)]
    powers, states = lookahead_run(pole, inputs)
    a = Fraction(em.project_pole(pole), 1 << 17)
    exact = Fraction(0)
    worst = Fraction(0)
    for u, state in zip(inputs, states):
        exact = a * exact + u
        worst = max(worst, abs(Fraction(state, 1 << 11) - exact))

    # rounding of w and of the powers, carried around the four-cycle loop
    q = [Fraction(p, 1 << 17) for p in powers]
    w_max = 15 / (1 - abs(a))
    power_error = sum(abs(q[j] - a ** (j + 1)) for j in range(3)) * 15
    loop_error = abs(q[3] - a ** 4) * w_max
    bound = (Fraction(1, 1 << 12) + power_error + loop_error) / (1 - abs(q[3]))
    assert worst <= bound
    assert worst < Fraction(3, 1)


def test_tile_tail_matches_section_function():
    taps = 20
    pole = 127140
    tile, port = fresh_tile(taps, ctl_clk_en=1, ctl_freeze=1)
    run(tile, port, 1, **pole_port(0, em.pole_powers(pole)))
    run(tile, port, 12)
    rng = random.Random(3)
    symbols = [rng.randrange(16) for _ in range(400)]
    observed = []
    for symbol in symbols:
        tile.step(dict(port, tx_valid=1, tx_symbol=symbol))
        observed.append(tile.tail_states()[0])
    delay = taps + 5
    levels = [2 * s - 15 for s in symbols]
    _, expected = lookahead_run(pole, [0] * delay + levels[:-delay])
    assert observed == expected


@pytest.mark.parametrize("pole,pattern", [
    (130560, [15]), (130560, [-15]), (-130560, [15, -15]), (-130560, [-15, 15]),
])
def test_w_bound_at_projection_limit(pole, pattern):
    inputs = (pattern * 6000)[:12000]
    _, states = lookahead_run(pole, inputs)
    assert max(abs(w) for w in states) < W_LIMIT * (1 << 11)
    assert max(abs(w) for w in states) > 3800 * (1 << 11)


def test_w_saturates_with_wrong_pole():
    powers = (131071, 131071, 131071, 131071)
    states = [0, 0, 0, 0]
    for _ in range(2000):
        v = em.tail_input(15, 15, 15, 15, powers)
        states.append(em.tail_state(states[-4], v, powers[3]))
    assert states[-1] == (1 << 23) - 1


# rounding and saturation

@pytest.mark.parametrize("d,expected", [
    (2048, 1), (-2048, -1), (2047, 0), (-2047, 0), (6144, 2), (-6144, -2),
    (4096 + 2047, 1), (-4096 - 2047, -1), (0, 0), (1, 0), (-1, 0),
])
def test_residual_rounding_ties_away_from_zero(d, expected):
    assert em.round_residual(d) == expected


def test_residual_saturation():
    assert em.residual(511, -(1 << 23)) == 2047
    assert em.residual(-512, (1 << 23) - 1) == -2048
    assert em.residual(511, 0) == 2044
    assert em.residual(-512, 0) == -2048
    assert em.residual(0, -(1 << 14) * 512) == 2047
    assert em.residual(0, (1 << 14) * 512 - 1) == -2048


def test_estimate_saturates_both_ways():
    tile, port = fresh_tile(20, ctl_clk_en=1, ctl_freeze=1)
    for k in range(20):
        run(tile, port, 1, cfg_valid=1, cfg_write=1, cfg_addr=k, cfg_wdata=0x7FFF)
    run(tile, port, 40, tx_valid=1, tx_symbol=15)
    assert tile.estimate == (1 << 23) - 1
    seen = run(tile, port, 3, tx_valid=1, tx_symbol=15, adc_valid=1, adc_data=em.unsigned(-512, 10))
    assert seen["res_data"] == em.unsigned(-2048, 12)
    run(tile, port, 40, tx_valid=1, tx_symbol=0)
    assert tile.estimate == -(1 << 23)
    seen = run(tile, port, 3, tx_valid=1, tx_symbol=0, adc_valid=1, adc_data=511)
    assert seen["res_data"] == 2047


def test_coefficient_and_numerator_limits():
    tile, port = fresh_tile(20, ctl_clk_en=1, ctl_freeze=1)
    run(tile, port, 1, cfg_valid=1, cfg_write=1, cfg_addr=0x22, cfg_wdata=0)
    run(tile, port, 1, cfg_valid=1, cfg_write=1, cfg_addr=0, cfg_wdata=32700)
    run(tile, port, 1, cfg_valid=1, cfg_write=1, cfg_addr=0x20, cfg_wdata=em.unsigned(-32700, 16))
    run(tile, port, 40)
    port.update(ctl_freeze=0)
    for _ in range(20):
        run(tile, port, 1, tx_valid=1, tx_symbol=15)
        run(tile, port, 30, adc_valid=1, adc_data=511)
    assert tile.coef[0] == 32767
    tile.num[0] = -32700
    tile.coef[0] = -32700
    for _ in range(20):
        run(tile, port, 1, tx_valid=1, tx_symbol=15)
        run(tile, port, 30, adc_valid=1, adc_data=em.unsigned(-512, 10))
    assert tile.coef[0] == -32768
    assert em.sat(1 << 20, 16) == 32767
    assert em.sat(-(1 << 20), 16) == -32768


# pole engine

@pytest.mark.parametrize("pole,projected", [
    (131071, 130560), (130561, 130560), (130560, 130560), (-131072, -130560),
    (-130561, -130560), (0, 0), (65536, 65536), (-1, -1),
])
def test_pole_projection(pole, projected):
    assert em.project_pole(pole) == projected
    a, a2, a3, a4 = em.pole_powers(pole)
    assert a == projected
    assert 0 <= a2 <= 130560 and 0 <= a4 <= a2
    assert abs(a3) <= a2 and (a3 == 0 or (a3 > 0) == (a > 0))


def test_pole_powers_rounding():
    assert em.pole_powers(65536) == (65536, 32768, 16384, 8192)
    assert em.pole_powers(130560) == (130560, 130050, 129542, 129036)
    assert em.pole_powers(-130560) == (-130560, 130050, -129542, 129036)
    assert em.pole_powers(1) == (1, 0, 0, 0)


def test_pole_engine_marks():
    engine = em.PoleEngine()
    engine.write(5, 200000)
    engine.write(2, -3)
    assert engine.next_load() == (1, 0, em.pole_powers(-3))
    engine.write(2, 7)
    assert engine.next_load() == (2, 1, em.pole_powers(em.signed(200000, 18)))
    assert engine.next_load() == (1, 0, em.pole_powers(7))
    assert engine.next_load() is None


# tile timing at the ports

def test_reset_values_and_read_latency():
    tile, port = fresh_tile(24)
    seen = [run(tile, port, 1, cfg_valid=1, cfg_addr=0x22)]
    seen.append(run(tile, port, 1, cfg_valid=1, cfg_addr=0x30))
    seen += [run(tile, port, 1) for _ in range(3)]
    assert [s["sts_valid"] for s in seen] == [0, 0, 1, 1, 0]
    assert seen[2]["sts_data"] == 0x8463
    assert seen[3]["sts_data"] == 24
    assert seen[4]["sts_data"] == 24


def test_first_cycle_after_reset_is_ignored():
    tile = em.Tile(20)
    for _ in range(3):
        tile.step({"rst_n": 0})
    tile.step({"rst_n": 1, "cfg_valid": 1, "cfg_addr": 0x30})
    tile.step({"rst_n": 1, "cfg_valid": 1, "cfg_addr": 0x22})
    seen = [tile.step({"rst_n": 1}) for _ in range(3)]
    assert [s["sts_valid"] for s in seen] == [0, 1, 0]
    assert seen[1]["sts_data"] == 0x8463


def test_outputs_unknown_until_reset_acts():
    tile = em.Tile(20)
    assert tile.step({"rst_n": 0}) is None
    assert tile.step({"rst_n": 0}) is None
    assert tile.step({"rst_n": 0}) == {"res_valid": 0, "res_data": 0, "sts_valid": 0, "sts_data": 0}


def test_sample_latency_and_hold():
    tile, port = fresh_tile(20, ctl_clk_en=1, ctl_freeze=1)
    run(tile, port, 3)
    seen = [tile.step(dict(port, adc_valid=1, adc_data=100))]
    seen += [tile.step(dict(port, adc_valid=0, adc_data=7)) for _ in range(4)]
    assert [s["res_valid"] for s in seen] == [0, 0, 1, 0, 0]
    assert [s["res_data"] for s in seen[2:]] == [400, 400, 400]


def test_update_timing_and_write_priority():
    def build(read_cycle, write_cycle=None):
        tile, port = fresh_tile(20, ctl_clk_en=1, ctl_freeze=0, ctl_train=1)
        run(tile, port, 1, cfg_valid=1, cfg_write=1, cfg_addr=0x22, cfg_wdata=0)
        run(tile, port, 2)
        run(tile, port, 1, tx_valid=1, tx_symbol=15)
        run(tile, port, 3)
        values = []
        for cycle in range(10):
            extra = {}
            if cycle == 0:
                extra = {"adc_valid": 1, "adc_data": 50}
            if cycle == read_cycle:
                extra = {"cfg_valid": 1, "cfg_addr": 0}
            if cycle == write_cycle:
                extra = {"cfg_valid": 1, "cfg_write": 1, "cfg_addr": 0, "cfg_wdata": 9}
            seen = tile.step(dict(port, **extra))
            if seen["sts_valid"]:
                values.append(em.signed(seen["sts_data"], 18))
        return tile, values

    assert build(2)[1] == [0]
    assert build(3)[1] == [200]
    assert build(9, write_cycle=2)[0].coef[0] == 9
    assert build(9, write_cycle=1)[0].coef[0] == 209


def test_pole_load_applies_eight_cycles_later():
    powers = em.pole_powers(120000)

    def states(load_cycle):
        tile, port = fresh_tile(20, ctl_clk_en=1, ctl_freeze=1)
        run(tile, port, 40, tx_valid=1, tx_symbol=15)
        out = []
        for cycle in range(30):
            extra = pole_port(0, powers) if cycle == load_cycle else {}
            tile.step(dict(port, tx_valid=1, tx_symbol=15, **extra))
            out.append(tile.tail_states()[0])
        return out

    base = states(None)
    loaded = states(5)
    first = next(i for i in range(30) if base[i] != loaded[i])
    assert first == 5 + 9


def test_wake_clears_datapath_and_keeps_coefficients():
    tile, port = fresh_tile(20, ctl_clk_en=1, ctl_freeze=1)
    run(tile, port, 1, **pole_port(0, em.pole_powers(120000)))
    run(tile, port, 1, cfg_valid=1, cfg_write=1, cfg_addr=0x20, cfg_wdata=3000)
    run(tile, port, 1, cfg_valid=1, cfg_write=1, cfg_addr=4, cfg_wdata=3000)
    run(tile, port, 100, tx_valid=1, tx_symbol=15)
    assert tile.tail_states()[0] != 0
    port.update(ctl_clk_en=0)
    run(tile, port, 20, tx_valid=1, tx_symbol=15)
    port.update(ctl_clk_en=1)
    run(tile, port, 2)
    assert tile.tail_states() == [0, 0]
    assert tile.num[0] == 3000 and tile.coef[4] == 3000
    seen = run(tile, port, 6, adc_valid=1, adc_data=0)
    assert seen["res_data"] == 0


# mode sequencer and ring

def test_sequencer_timing():
    sequencer = em.ModeSequencer()
    trace = [sequencer.step(1 if cycle == 0 else None) for cycle in range(70)]
    states = [t["state"] for t in trace]
    assert states[0] == em.ModeSequencer.IDLE
    assert states[1:65] == [em.ModeSequencer.WAKE] * 64
    assert states[65] == em.ModeSequencer.ACTIVE
    assert trace[3]["tile_registered_ctl"] == (1, 1, 0)
    assert trace[2]["tile_registered_ctl"] != (1, 1, 0)
    assert trace[67]["tile_registered_ctl"] == (1, 0, 1)
    trace = [sequencer.step(0 if cycle == 0 else None) for cycle in range(2210)]
    states = [t["state"] for t in trace]
    assert states[1:2201] == [em.ModeSequencer.DRAIN] * 2200
    assert states[2201] == em.ModeSequencer.IDLE
    assert [t["output_enable"] for t in trace[1:11]] == [1] * 8 + [0, 0]


def test_sequencer_request_during_wake_waits():
    sequencer = em.ModeSequencer()
    sequencer.step(2)
    for cycle in range(10):
        sequencer.step(0 if cycle == 5 else None)
    assert sequencer.state == em.ModeSequencer.WAKE
    states = [sequencer.step()["state"] for _ in range(60)]
    assert em.ModeSequencer.ACTIVE in states
    assert states[-1] == em.ModeSequencer.DRAIN


def test_ring_grant_busy_and_poll():
    registers = {}

    def access(node, addr, write, data):
        if write:
            registers[(node, addr)] = data
        return registers.get((node, addr), 0)

    ring = em.Ring(access, bridge_cycles=8)
    frames = [
        em.encode_frame(0, em.OP_WRITE, 0, 3, 0x1234),
        em.encode_frame(0, em.OP_WRITE, 4, 5, 0x0555),
        em.encode_frame(0, em.OP_POLL, 1, 0, 0),
    ]
    out = [ring.step(f) for f in frames] + [ring.step() for _ in range(8)]
    out = [em.decode_frame(f) for f in out if f is not None]
    assert out[0]["busy"] == 0 and registers[(0, 3)] == 0x1234
    assert out[1]["busy"] == 1 and (4, 5) not in registers
    assert out[2]["op"] == em.OP_EMPTY

    ring.step(em.encode_frame(0, em.OP_READ, 2, 3, 0))
    for _ in range(10):
        ring.step()
    leaving = [ring.step(em.encode_frame(0, em.OP_POLL, 2, 3, 0))] + [ring.step() for _ in range(6)]
    reply = [em.decode_frame(f) for f in leaving if f is not None][-1]
    assert reply["busy"] == 0 and reply["op"] == em.OP_POLL


# generated vectors

def test_echo_residual_power_falls():
    report = {}
    gen.build("echo", 20, report)
    echo = report["echo"]
    assert echo["before"] > ECHO_BEFORE_MIN
    assert echo["after_training"] < ECHO_AFTER_MAX
    assert echo["after"] < ECHO_AFTER_MAX


def test_saturate_scenario_reaches_every_limit():
    report = {}
    gen.build("saturate", 20, report)
    assert all(count > 0 for count in report["saturate"].values())


@pytest.mark.parametrize("scenario", gen.SCENARIOS)
def test_committed_vectors_are_current(scenario):
    taps = em.TAPS_DEFAULT
    path = os.path.join(gen.OUTPUT_DIR, "tile_t%d_%s.hex" % (taps, scenario))
    assert os.path.exists(path), path
    with open(path) as handle:
        committed = handle.read()
    assert committed == gen.build(scenario, taps, {})


def test_other_tap_counts_build():
    for taps in (20, 28):
        text = gen.build("basic", taps, {})
        lines = [line for line in text.splitlines() if not line.startswith("//")]
        assert all(len(line.split()) == len(gen.FIELDS) for line in lines)
