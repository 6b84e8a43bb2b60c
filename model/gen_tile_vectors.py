#!/usr/bin/env python3
"""Write the ec_tile vector files in tests/cases from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ec_model as em

SCENARIOS = ("basic", "echo", "saturate", "wake", "reset")
FIELD_DIGITS = {name: (bits + 3) // 4 for name, bits in {**em.INPUT_BITS, **em.OUTPUT_BITS}.items()}
FIELDS = list(em.TILE_INPUTS) + ["check"] + list(em.TILE_OUTPUTS)
FIELD_DIGITS["check"] = 1
SEEDS = {"basic": 11, "echo": 23, "saturate": 37, "wake": 41, "reset": 53}
OUTPUT_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def q17(value):
    return int(round(value * (1 << 17)))


class EchoChannel:
    """Line echo seen by one tile: a FIR part plus two exponential tails.

    Gains are in ADC counts per level unit. The FIR part covers the tile's
    head (port delays 4 to TAPS + 3) and the tails start right after it.
    """

    def __init__(self, taps, fir_gains, tail_gains, poles, noise, rng):
        self.taps = taps
        self.fir = (list(fir_gains) + [0.0] * taps)[:taps]
        self.tail_gains = tail_gains
        self.poles = [p / (1 << 17) for p in poles]
        self.noise = noise
        self.rng = rng
        self.levels = [0] * (taps + 5)
        self.tails = [0.0, 0.0]

    def ideal(self):
        """Tile coefficients and numerators that cancel this channel."""
        coef = [int(round(g * 1024)) for g in self.fir]
        num = [int(round(g * 1024)) for g in self.tail_gains]
        return coef, num

    def sample(self, symbol_level):
        """Push the level sent in this port cycle and return this cycle's sample."""
        self.levels.insert(0, symbol_level)
        self.levels.pop()
        head = sum(g * self.levels[4 + k] for k, g in enumerate(self.fir))
        tail_in = self.levels[self.taps + 4]
        echo = head
        for s in range(2):
            self.tails[s] = self.poles[s] * self.tails[s] + tail_in
            echo += self.tail_gains[s] * self.tails[s]
        if self.noise:
            echo += self.rng.uniform(-self.noise, self.noise)
        return max(-512, min(511, int(round(echo))))


class Bench:
    """Drives one tile model and records one vector line per cycle."""

    def __init__(self, taps, rng):
        self.taps = taps
        self.rng = rng
        self.tile = em.Tile(taps)
        self.lines = []
        self.residuals = []
        self.ctl = {"ctl_clk_en": 0, "ctl_freeze": 1, "ctl_train": 0}
        self.rst_n = 0
        self.adc_rate = 1.0
        self.tx_rate = 1.0
        self.channel = None
        self.symbol_source = None
        self.sample_source = None
        self.operations = []
        self.operation_rate = 1.0
        self.track = []

    # stimulus queue

    def write(self, address, data):
        self.operations.append({"cfg_valid": 1, "cfg_write": 1, "cfg_addr": address, "cfg_wdata": em.unsigned(data, 18)})

    def read(self, address):
        self.operations.append({"cfg_valid": 1, "cfg_write": 0, "cfg_addr": address, "cfg_wdata": self.rng.randrange(1 << 18)})

    def load_pole(self, section, pole=None, powers=None):
        if powers is None:
            powers = em.pole_powers(pole)
        self.operations.append({
            "pole_load": 1, "pole_section": section,
            "pole_a": em.unsigned(powers[0], 18), "pole_a2": em.unsigned(powers[1], 18),
            "pole_a3": em.unsigned(powers[2], 18), "pole_a4": em.unsigned(powers[3], 18),
        })

    def read_all(self):
        for address in list(range(self.taps)) + [0x20, 0x21, 0x22] + list(range(0x24, 0x2C)) + [0x30, 0x23, 0x3F]:
            self.read(address)

    def idle_port(self):
        """Noise on inactive fields, so a design that ignores qualifiers is seen."""
        rng = self.rng
        fields = {
            "cfg_valid": 0, "cfg_write": rng.randrange(2), "cfg_addr": rng.randrange(64),
            "cfg_wdata": rng.randrange(1 << 18), "pole_load": 0, "pole_section": rng.randrange(2),
        }
        for name in ("pole_a", "pole_a2", "pole_a3", "pole_a4"):
            fields[name] = rng.randrange(1 << 18)
        return fields

    # one cycle

    def cycle(self):
        rng = self.rng
        port = self.idle_port()
        port["rst_n"] = self.rst_n
        port.update(self.ctl)

        tx_valid = 1 if rng.random() < self.tx_rate else 0
        symbol = self.symbol_source() if self.symbol_source else rng.randrange(16)
        port["tx_valid"] = tx_valid
        port["tx_symbol"] = symbol if tx_valid else rng.randrange(16)
        symbol_level = em.level(tx_valid, symbol)

        if self.channel is not None:
            sample = self.channel.sample(symbol_level)
        elif self.sample_source is not None:
            sample = self.sample_source()
        else:
            sample = rng.randrange(-512, 512)
        adc_valid = 1 if rng.random() < self.adc_rate else 0
        port["adc_valid"] = adc_valid
        port["adc_data"] = em.unsigned(sample if adc_valid else rng.randrange(-512, 512), 10)

        if self.operations and rng.random() < self.operation_rate:
            port.update(self.operations.pop(0))

        seen = self.tile.step(port)
        self.record(port, seen)
        for probe in self.track:
            probe(self.tile)
        return seen

    def run(self, cycles):
        for _ in range(cycles):
            self.cycle()

    def drain(self, limit=400):
        for _ in range(limit):
            if not self.operations:
                return
            self.cycle()
        raise RuntimeError("operations not drained")

    def record(self, port, seen):
        values = dict(port)
        if seen is None:
            values.update(check=0, res_valid=0, res_data=0, sts_valid=0, sts_data=0)
        else:
            values.update(check=1, **seen)
            if seen["res_valid"]:
                self.residuals.append(em.signed(seen["res_data"], 12))
        self.lines.append(" ".join(format(values[name], "0%dx" % FIELD_DIGITS[name]) for name in FIELDS))

    # helpers

    def reset(self, cycles):
        self.rst_n = 0
        self.run(cycles)
        self.rst_n = 1

    def set_ctl(self, clk_en=None, freeze=None, train=None):
        if clk_en is not None:
            self.ctl["ctl_clk_en"] = clk_en
        if freeze is not None:
            self.ctl["ctl_freeze"] = freeze
        if train is not None:
            self.ctl["ctl_train"] = train

    def text(self, scenario, seed, note):
        header = [
            "// generated by model/gen_tile_vectors.py --taps %d (scenario %s, seed %d), do not edit" % (self.taps, scenario, seed),
            "// ec_tile vectors, taps %d, %d cycles, %s" % (self.taps, len(self.lines), note),
            "// one line per clk cycle, inputs applied in that cycle and the outputs expected in the same cycle",
            "// fields: " + " ".join("%s[%d]" % (name, FIELD_DIGITS[name]) for name in FIELDS),
            "// check is 0 before the first reset has acted, where the outputs are not defined",
        ]
        return "\n".join(header + self.lines) + "\n"


def power(residuals):
    if not residuals:
        return 0.0
    return sum((r / 4.0) ** 2 for r in residuals) / len(residuals)


def echo_channel(taps, rng, noise=0.5):
    fir = [1.5, 8.0, 4.0, -2.5, 1.8, -1.2, 0.9, 0.6, -0.5, 0.4, 0.3, -0.25, 0.2, 0.15, 0.1, 0.1]
    poles = [q17(0.97), q17(0.6)]
    tails = [0.4, 0.6]
    return EchoChannel(taps, fir, tails, poles, noise, rng), poles


# scenarios

def scenario_basic(bench):
    rng = bench.rng
    taps = bench.taps
    bench.run(3)
    bench.reset(6)
    bench.run(4)
    bench.read(0x22)
    bench.read(0x30)
    bench.read(0x3F)

    channel, poles = echo_channel(taps, rng, noise=12.0)
    bench.channel = channel
    coef, num = channel.ideal()
    for k in range(taps):
        bench.write(k, (coef[k] // 2) + rng.randrange(-300, 300))
    bench.write(0x20, num[0] // 2)
    bench.write(0x21, -num[1])
    bench.write(0x23, 0x1234)
    bench.write(0x24, 0x5555)
    bench.load_pole(0, poles[0])
    bench.load_pole(1, powers=(q17(0.5), q17(0.25), q17(0.125), q17(0.0625)))
    bench.read_all()
    bench.adc_rate = 0.8
    bench.tx_rate = 0.85
    bench.set_ctl(clk_en=1, freeze=1, train=0)
    bench.drain()
    bench.run(60)

    # training
    bench.set_ctl(freeze=0, train=1)
    bench.operation_rate = 0.3
    bench.load_pole(1, poles[1])
    for _ in range(6):
        bench.read(rng.randrange(taps))
        bench.read(0x20 + rng.randrange(2))
    bench.run(700)

    # writes and reads during adaptation
    bench.operation_rate = 1.0
    bench.write(3, 0x0100)
    bench.read(3)
    bench.write(0x20, 0x0800)
    bench.read(0x20)
    bench.read(0x21)
    bench.load_pole(0, q17(-0.5))
    bench.drain()
    bench.run(300)
    bench.load_pole(0, poles[0])

    # tracking with freeze periods
    bench.set_ctl(train=0)
    bench.write(0x22, 0x8453)
    bench.drain()
    bench.run(500)
    for length in (1, 2, 7, 40):
        bench.set_ctl(freeze=1)
        bench.run(length)
        bench.set_ctl(freeze=0)
        bench.run(30 + rng.randrange(40))
    bench.set_ctl(train=1)
    bench.run(150)
    bench.set_ctl(train=0)
    bench.adc_rate = 0.5
    bench.tx_rate = 0.5
    bench.run(300)
    bench.adc_rate = 1.0
    bench.tx_rate = 1.0
    for _ in range(8):
        bench.read(rng.randrange(taps))
    bench.read_all()
    bench.run(200)
    bench.drain()
    return "reset, writes, pole loads, valid gaps, training and tracking with freeze periods"


def scenario_echo(bench, report):
    rng = bench.rng
    taps = bench.taps
    bench.run(2)
    bench.reset(4)
    bench.run(1)
    channel, poles = echo_channel(taps, rng)
    bench.channel = channel
    bench.load_pole(0, poles[0])
    bench.load_pole(1, poles[1])
    bench.set_ctl(clk_en=1, freeze=1, train=0)
    bench.drain()
    bench.run(80)

    start = len(bench.residuals)
    bench.set_ctl(freeze=0, train=1)
    bench.run(2500)
    trained = len(bench.residuals)
    bench.set_ctl(train=0)
    bench.run(2000)
    end = len(bench.residuals)
    bench.read_all()
    bench.drain()
    bench.run(4)

    before = power(bench.residuals[start:start + 256])
    after_training = power(bench.residuals[trained - 512:trained])
    after = power(bench.residuals[end - 1024:end])
    echo_power = power([4 * v for v in bench.residuals[:start]])
    report["echo"] = {
        "before": before, "after_training": after_training, "after": after,
        "step_training": "mu_fir 3, mu_tail 4", "step_tracking": "mu_fir 6, mu_tail 8",
        "coef": list(bench.tile.coef), "num": list(bench.tile.num), "ideal": channel.ideal(),
        "frozen_power": echo_power,
    }
    return "echo channel trained from zero with STEP 0x8463, residual power %.2f before, %.3f after (counts squared)" % (before, after)


def scenario_saturate(bench, report):
    rng = bench.rng
    taps = bench.taps
    stats = {"est_high": 0, "est_low": 0, "res_high": 0, "res_low": 0, "coef_high": 0, "coef_low": 0,
             "num_high": 0, "num_low": 0, "w_high": 0, "w_low": 0}

    def probe(tile):
        if tile.estimate == (1 << 23) - 1:
            stats["est_high"] += 1
        if tile.estimate == -(1 << 23):
            stats["est_low"] += 1
        stats["coef_high"] += tile.coef.count(32767)
        stats["coef_low"] += tile.coef.count(-32768)
        stats["num_high"] += tile.num.count(32767)
        stats["num_low"] += tile.num.count(-32768)
        for w in tile.tail_states():
            stats["w_high"] += w == (1 << 23) - 1
            stats["w_low"] += w == -(1 << 23)
        if tile.res_valid and tile.res_data == 2047:
            stats["res_high"] += 1
        if tile.res_valid and tile.res_data == -2048:
            stats["res_low"] += 1

    bench.track.append(probe)
    bench.run(2)
    bench.reset(3)
    bench.run(1)
    bench.set_ctl(clk_en=1, freeze=1, train=1)

    # estimate past full scale, both ways
    for k in range(taps):
        bench.write(k, 0x7FFF)
    bench.drain()
    bench.symbol_source = lambda: 15
    bench.sample_source = lambda: rng.choice((-512, -511, 0, 511))
    bench.run(60)
    bench.symbol_source = lambda: 0
    bench.sample_source = lambda: rng.choice((511, 510, 0, -512))
    bench.run(60)
    bench.symbol_source = lambda: rng.choice((0, 15))
    bench.sample_source = None
    bench.run(80)

    # coefficient and numerator limits, one symbol in flight at a time
    period = taps + 12
    bench.write(0x22, 0x0000)
    for k in range(taps):
        bench.write(k, 32000 if k % 2 == 0 else -32000)
    bench.write(0x20, 32000)
    bench.write(0x21, -32000)
    bench.load_pole(0, powers=(0, 0, 0, 0))
    bench.load_pole(1, powers=(0, 0, 0, 0))
    bench.drain()
    bench.run(12)
    bench.symbol_source = lambda: 15
    bench.tx_rate = 1.0 / period
    bench.sample_source = lambda: 511
    bench.set_ctl(freeze=0)
    bench.run(period * 12)
    bench.sample_source = lambda: -512
    for k in range(taps):
        bench.write(k, -32000 if k % 2 == 0 else 32000)
    bench.write(0x20, -32000)
    bench.write(0x21, 32000)
    bench.run(period * 12)
    bench.set_ctl(freeze=1)
    bench.read_all()
    bench.drain()

    # tail state limits from a pole outside the projection
    bench.tx_rate = 1.0
    bench.write(0x20, 0x0400)
    bench.write(0x21, 0x0010)
    bench.load_pole(1, powers=(131071, 131071, 131071, 131071))
    bench.symbol_source = lambda: 15
    bench.sample_source = lambda: rng.randrange(-512, 512)
    bench.drain()
    bench.run(700)
    bench.symbol_source = lambda: 0
    bench.run(1200)
    bench.load_pole(1, q17(0.5))
    bench.symbol_source = None
    bench.run(200)
    report["saturate"] = stats
    missing = [name for name, count in stats.items() if count == 0]
    if missing:
        raise RuntimeError("saturate scenario misses " + ", ".join(missing))
    return "estimate, residual, coefficient, numerator and tail state at both limits"


def scenario_wake(bench, report):
    rng = bench.rng
    taps = bench.taps
    bench.run(2)
    bench.reset(4)
    bench.run(1)
    channel, poles = echo_channel(taps, rng, noise=1.0)
    bench.channel = channel
    coef, num = channel.ideal()
    for k in range(taps):
        bench.write(k, coef[k])
    bench.write(0x20, num[0])
    bench.write(0x21, num[1])
    bench.load_pole(0, poles[0])
    bench.load_pole(1, poles[1])
    bench.set_ctl(clk_en=1, freeze=1, train=0)
    bench.drain()
    bench.run(100)
    bench.set_ctl(freeze=0)
    bench.run(300)

    # abrupt idle with the tails charged: no samples near the gate edges
    bench.set_ctl(freeze=1)
    bench.adc_rate = 0.0
    bench.run(12)
    bench.set_ctl(clk_en=0)
    bench.run(30)
    bench.read_all()
    bench.write(0x20, num[0] + 40)
    bench.write(5, coef[5] - 100)
    bench.load_pole(0, q17(0.9))
    bench.load_pole(1, q17(0.6))
    bench.read(0x24)
    bench.read(0x2B)
    bench.drain()
    bench.run(40)
    bench.set_ctl(clk_en=1)
    bench.run(2)
    bench.adc_rate = 1.0
    bench.run(100)
    bench.set_ctl(freeze=0)
    bench.run(400)

    # sequencer-like idle: drain with invalid symbols, then idle and wake
    bench.set_ctl(freeze=1)
    bench.adc_rate = 0.0
    bench.tx_rate = 0.0
    bench.run(600)
    bench.set_ctl(clk_en=0)
    bench.run(50)
    bench.read(0x20)
    bench.load_pole(0, poles[0])
    bench.drain()
    bench.run(20)
    bench.set_ctl(clk_en=1)
    bench.adc_rate = 1.0
    bench.tx_rate = 1.0
    bench.run(64)
    bench.set_ctl(freeze=0)
    bench.run(300)

    # one-cycle gate pulses
    bench.set_ctl(freeze=1)
    bench.adc_rate = 0.0
    bench.run(4)
    bench.set_ctl(clk_en=0)
    bench.run(1)
    bench.set_ctl(clk_en=1)
    bench.run(3)
    bench.adc_rate = 1.0
    bench.run(60)
    bench.read_all()
    bench.drain()
    return "idle with the datapath gate closed, reads, writes and pole loads while idle, wake and clear"


def scenario_reset(bench, report):
    rng = bench.rng
    taps = bench.taps
    bench.run(2)
    bench.reset(3)
    channel, poles = echo_channel(taps, rng, noise=20.0)
    bench.channel = channel
    bench.operation_rate = 0.5
    for length in (3, 3, 4, 9, 64):
        for k in range(taps):
            bench.write(k, rng.randrange(-20000, 20000))
        bench.write(0x20, rng.randrange(-8000, 8000))
        bench.write(0x21, rng.randrange(-8000, 8000))
        bench.write(0x22, rng.randrange(1 << 16))
        bench.load_pole(0, rng.randrange(-131072, 131072))
        bench.load_pole(1, rng.randrange(-131072, 131072))
        bench.adc_rate = rng.choice((1.0, 0.7))
        bench.tx_rate = rng.choice((1.0, 0.8))
        bench.set_ctl(clk_en=1, freeze=0, train=rng.randrange(2))
        bench.run(150 + rng.randrange(100))
        for _ in range(6):
            bench.read(rng.randrange(0x40))
        bench.run(rng.randrange(3))
        bench.set_ctl(clk_en=rng.randrange(2), freeze=rng.randrange(2))
        bench.operations.insert(0, {"cfg_valid": 1, "cfg_write": 1, "cfg_addr": 0x22, "cfg_wdata": 0x1111})
        bench.operation_rate = 1.0
        bench.reset(length)

        # accesses in the first cycles after the reset ends
        leftover = bench.operations
        bench.operations = []
        bench.read(0x22)
        bench.write(0x21, 0x0123)
        bench.read(0x21)
        bench.read(0x30)
        bench.operations += leftover
        bench.run(8)
        bench.read_all()
        bench.operation_rate = 0.5
    bench.drain()
    bench.run(200)
    return "resets of 3, 4, 9 and 64 cycles in mid-traffic, accesses in the first cycles after each"


def build(scenario, taps, report):
    seed = SEEDS[scenario]
    rng = random.Random(seed * 1000 + taps)
    bench = Bench(taps, rng)
    if scenario == "basic":
        note = scenario_basic(bench)
    else:
        note = globals()["scenario_" + scenario](bench, report)
    return bench.text(scenario, seed, note)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=em.TAPS_DEFAULT)
    parser.add_argument("--out", default=OUTPUT_DIR)
    parser.add_argument("scenarios", nargs="*", default=list(SCENARIOS))
    args = parser.parse_args()
    if not 16 <= args.taps <= 28:
        parser.error("taps must be 16 to 28")
    os.makedirs(args.out, exist_ok=True)
    report = {}
    for scenario in args.scenarios:
        if scenario not in SCENARIOS:
            parser.error("unknown scenario " + scenario)
        text = build(scenario, args.taps, report)
        path = os.path.join(args.out, "tile_t%d_%s.hex" % (args.taps, scenario))
        with open(path, "w") as handle:
            handle.write(text)
        print("%s %d lines" % (path, text.count("\n")))
    if "echo" in report:
        echo = report["echo"]
        print("echo residual power %.3f before, %.3f after training, %.3f after tracking (counts squared)"
              % (echo["before"], echo["after_training"], echo["after"]))


if __name__ == "__main__":
    main()
