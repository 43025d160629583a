import math
import pathlib
import re
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from bre_model import (
    INVALID,
    LOG2_TABLE,
    RSRP_CODE_FACTOR,
    SINR_CODE_FACTOR,
    BeamReportEngine,
    GoldSequence,
    bits,
    gold_start,
    log2_fixed,
    mean_of_valid,
    report_code,
    rnd,
    rsrp_value,
    sat12,
    sinr_value,
)
from gen_cases import ARM, START, AmbiguousCase, CaseWriter, control_record, map_record, offsets_record, pack_beat, sequence_record

RTL_FOLDER = pathlib.Path(__file__).resolve().parent.parent / "rtl"


def naive_gold(seed, length):
    x1 = [1] + [0] * 30
    x2 = [(seed >> n) & 1 for n in range(31)]
    for n in range(1600 + length):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [x1[n + 1600] ^ x2[n + 1600] for n in range(length)]


def model_gold(seed, length):
    sequence = GoldSequence(seed)
    return [sequence.next_bit() for _ in range(length)]


class Arithmetic(unittest.TestCase):
    def test_log2_table(self):
        for fraction, value in enumerate(LOG2_TABLE):
            assert value == math.floor(64 * math.log2(1 + fraction / 64) + 0.5), fraction
        assert log2_fixed(1) == 0
        assert log2_fixed(3) == 101
        assert log2_fixed(96) == 421
        assert log2_fixed(12_500_000) == 1508
        assert log2_fixed(12_437_500) == 1507
        assert log2_fixed(2_487_500_000) == 1997

    def test_rounding_and_saturation(self):
        assert rnd(7, 0) == 7
        assert rnd(5, 1) == 3
        assert rnd(-5, 1) == -2
        assert rnd(6, 2) == 2
        assert rnd(-6, 2) == -1
        assert sat12(2047) == 2047
        assert sat12(2048) == 2047
        assert sat12(-2048) == -2048
        assert sat12(-2049) == -2048

    def test_mean_and_codes(self):
        assert mean_of_valid([10, 20, 31]) == 20
        assert mean_of_valid([-7, -8]) == -7
        assert mean_of_valid([INVALID, 100, INVALID]) == 100
        assert mean_of_valid([INVALID]) == INVALID
        assert report_code(INVALID, RSRP_CODE_FACTOR) == 0
        assert report_code(1126, RSRP_CODE_FACTOR) == 53
        assert report_code(-100, RSRP_CODE_FACTOR) == 0
        assert report_code(32767, SINR_CODE_FACTOR) == 127
        assert report_code(490, SINR_CODE_FACTOR) == 46


class Gold(unittest.TestCase):
    # published examples for the same generator (MATLAB LTE Toolbox, ltePRBS reference page)
    def test_published_prefixes(self):
        assert model_gold(0, 5) == [0, 0, 0, 0, 0]
        assert model_gold(162, 4) == [1, 0, 1, 1]

    def test_against_naive_definition(self):
        for seed in (0, 1, 162, 0x7FFFFFFF, 0x2345678, 1 << 30):
            assert model_gold(seed, 96) == naive_gold(seed, 96), hex(seed)

    def test_generated_advance_include(self):
        text = (RTL_FOLDER / "bre_gold_advance.svh").read_text()
        masks = {int(i): int(value, 16) for i, value in re.findall(r"GOLD_X2_MASK_(\d+) = 31'h([0-9a-f]+);", text)}
        x1_start = int(re.search(r"GOLD_X1_START = 31'h([0-9a-f]+);", text).group(1), 16)
        assert sorted(masks) == list(range(31))
        assert x1_start == gold_start(0)[0]
        for seed in (1, 162, 0x7FFFFFFF, 0x5A5A5A5, 1 << 17):
            state = sum((bin(seed & masks[i]).count("1") & 1) << i for i in range(31))
            naive = [(seed >> n) & 1 for n in range(31)]
            for n in range(1600):
                naive.append(naive[n + 3] ^ naive[n + 2] ^ naive[n + 1] ^ naive[n])
            assert state == sum(bit << i for i, bit in enumerate(naive[1600:1631])), hex(seed)

    def test_generated_log2_include(self):
        text = (RTL_FOLDER / "bre_log2_table.svh").read_text()
        entries = {int(f): int(v) for f, v in re.findall(r"6'd(\d+): log2_fraction = 6'd(\d+);", text)}
        assert entries == {f: math.floor(64 * math.log2(1 + f / 64) + 0.5) for f in range(64)}


class Sinr(unittest.TestCase):
    # interferer equal on both chains, R00 = R11 = 1e5, Re R01 = 0.99e5
    covariance = [100000, 100000, 99000, 0]

    def test_same_phase_channel(self):
        sums = [100000, 100000, 100000, 0]
        assert sinr_value(sums, self.covariance, 1, (0, 0, 0, 0), 0) == 1
        assert report_code(sinr_value(sums, self.covariance, 1, (0, 0, 0, 0), 489), SINR_CODE_FACTOR) == 46

    def test_opposite_phase_channel(self):
        sums = [100000, 100000, -100000, 0]
        assert sinr_value(sums, self.covariance, 1, (0, 0, 0, 0), 0) == 490

    def test_invalid_cases(self):
        sums = [100000, 100000, 100000, 0]
        assert sinr_value(sums, [100000, 100000, 100000, 0], 1, (0, 0, 0, 0), 0) == INVALID
        assert sinr_value([0, 0, 0, 0], self.covariance, 1, (0, 0, 0, 0), 0) == INVALID
        assert sinr_value(sums, self.covariance, 0, (0, 0, 0, 0), 0) == INVALID
        assert rsrp_value([5, -5, 0, 0], 0, 0, 0) == INVALID
        assert rsrp_value(sums, 0, 0, 0) == 1126


class Engine(unittest.TestCase):
    def configure(self, engine):
        records = [
            control_record(imr_first=12, imr_count=4, imr_symbols=1),
            map_record(0, first=0, step=4, count=3, symbols=1, panel=2),
            sequence_record(0, 162, 5),
            offsets_record(0, 0, 0),
        ]
        engine.beat(pack_beat(records), 0x03, True)

    def occasion_beats(self):
        sequence = GoldSequence(162)
        beats = []
        for _ in range(3):
            a, b = sequence.next_pilot()
            samples = (100 * a, 100 * b, -100 * b, 100 * a)
            word = sum((sample & 0xFFFF) << (16 * n) for n, sample in enumerate(samples))
            beats.append([word, 0, 0, 0])
        beats.append([300, 300 << 32, 300, 300 << 32])
        return beats

    # pilots y0 = 100 p, y1 = 100j p give estimates (200, 0) and (0, 200): A0 = A1 = 80000, Xi = -80000
    # two of the four IMR samples are used: R00 = R11 = 90000, N = 2; sa = 2, sr = 2, q = 9e8, d = 5.0625e8
    def test_one_symbol_report(self):
        engine = BeamReportEngine()
        self.configure(engine)
        beats = self.occasion_beats()
        for n, words in enumerate(beats):
            engine.beat(pack_beat(words), 0x06 if n == 0 else 0, n == len(beats) - 1)
        assert engine.entries[0].sums == [80000, 80000, 0, -80000]
        assert engine.carriers[0].covariance == [90000, 90000, 0, 0]
        assert engine.carriers[0].samples == 2
        output = engine.take_output()
        assert [beat[0] for beat in output] == [1] * 5
        assert [beat[1] for beat in output] == [False] * 4 + [True]
        assert output[0][2] == 1 << 11
        assert output[1][2] == 1 | 5 << 1 | 2 << 7 | 52 << 9 | 11 << 16
        assert [beat[2] for beat in output[2:]] == [0, 0, 0]

    def test_framing(self):
        engine = BeamReportEngine()
        self.configure(engine)
        beats = self.occasion_beats()
        engine.beat(pack_beat(beats[0]), 0x05, False)
        assert not engine.carriers[0].occasion_open
        for n, words in enumerate(beats[:2]):
            engine.beat(pack_beat(words), 0x06 if n == 0 else 0xFD, False)
        engine.beat(pack_beat([0, 0, 0, 0]), 0x03, True)
        output = engine.take_output()
        assert len(output) == 5
        assert engine.entries[0].sums == [40000, 40000, 0, -40000]

    def test_capture_packets(self):
        engine = BeamReportEngine()
        engine.beat(pack_beat([control_record(imr_count=80, imr_symbols=1), 0, 0, 0]), 0x03, True)
        for n in range(20):
            words = [4 * n + j + 1 for j in range(4)]
            engine.beat(pack_beat(words), 0x42 if n == 0 else 0, n == 19)
        output = engine.take_output()
        assert [beat[0] for beat in output] == [2] * 42
        assert output[0][2] == 40 << 3 | 31 << 26
        assert output[32][2] == 40 << 3 | 31 << 16 | 9 << 26
        used = [4 * n + j + 1 for n in range(20) for j in range(2)]
        assert [beat[2] for beat in output[1:32] + output[33:]] == used
        assert [n for n, beat in enumerate(output) if beat[1]] == [31, 41]

    # beat 0 has IMR samples 1, 2, 3, 4 on I0; beat 1 a pilot in RE 0 and IMR samples 3, 4, 100
    def test_used_imr_samples(self):
        engine = BeamReportEngine()
        records = [
            control_record(imr_first=0, imr_count=8, imr_symbols=1),
            map_record(0, first=4, step=4, count=1, symbols=1),
            sequence_record(0, 162, 5),
            offsets_record(0, 0, 0),
        ]
        engine.beat(pack_beat(records), 0x03, True)
        beats = [[1, 2, 3, 4], [50, 3, 4, 100]]
        for n, words in enumerate(beats):
            engine.beat(pack_beat(words), 0x46 if n == 0 else 0, n == len(beats) - 1)
        carrier = engine.carriers[0]
        assert carrier.covariance == [1 + 4 + 9 + 16, 0, 0, 0]
        assert carrier.samples == 4
        assert not carrier.cmr_excess
        output = engine.take_output()
        assert [beat[0] for beat in output] == [2] * 6 + [1] * 5
        assert output[0][2] == 5 << 3 | 5 << 26
        assert [beat[2] for beat in output[1:6]] == [1, 2, 50, 3, 4]
        assert not bits(output[6][2], 22, 2)


class CaseGuards(unittest.TestCase):
    # Capture becomes idle once the drain's last beat has entered the two-beat output buffer, so under a
    # stopped report stream an arm that meets a drain has no outcome that a case may rest on.
    def drain_writer(self, stalled):
        writer = CaseWriter("guard")
        writer.model.capture.state = "draining"
        writer.drain = (writer.clock, 40)
        writer.stalled = stalled
        return writer

    def test_arm_against_drain_under_stopped_stream_is_refused(self):
        writer = self.drain_writer(stalled=True)
        with self.assertRaisesRegex(AmbiguousCase, "drain under a stopped report stream"):
            writer.check_start(START | ARM | 5 << 3)

    def test_arm_early_in_drain_with_stream_running_is_taken(self):
        writer = self.drain_writer(stalled=False)
        writer.check_start(START | ARM | 5 << 3)


if __name__ == "__main__":
    unittest.main()
