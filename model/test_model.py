import os
import random
import sys
import tempfile
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel
import eq_model as eq
import gen_cases


def receive_clean(rng, code, window, profile):
    bits = channel.burst_bits(rng, code)
    taps = channel.make_channel(rng, profile, [256, 200])
    return bits, channel.rotate_and_quantize(channel.receive(rng, bits, window, taps))


def hard_errors(out, bits):
    return sum(out["bits"][k] != bits[k] for k in eq.SOFT_BITS)


# TRAINING CODES
def test_training_autocorrelation():
    # the 16 central bits against the whole code: 16 at shift 0 and no sidelobe out to 5
    for code in eq.DEFAULT_TSC:
        symbols = [1 - 2 * eq.tsc_bit(code, index) for index in range(channel.TRAINING_BITS)]
        for shift in range(-5, 6):
            total = sum(symbols[5 + j] * symbols[5 + j + shift] for j in range(eq.CORR_LENGTH))
            assert total == (eq.CORR_LENGTH if shift == 0 else 0), (hex(code), shift, total)


def test_burst_layout():
    rng = random.Random(11)
    for code in eq.DEFAULT_TSC:
        bits = channel.burst_bits(rng, code)
        assert len(bits) == 148
        assert bits[0:3] == [0, 0, 0] and bits[145:148] == [0, 0, 0]
        for index in range(channel.TRAINING_BITS):
            assert bits[61 + index] == eq.tsc_bit(code, index)
    assert len(eq.SOFT_BITS) == 116


# DEROTATION
def test_derotation_round_trip():
    for n in range(8):
        for value in (-2047, -1000, -1, 0, 1, 977, 2047):
            for other in (-2047, 0, 5, 2047):
                field = [[0j] * n + [complex(value, other)], [0j] * n + [complex(other, value)]]
                raw = channel.rotate_and_quantize(field)[n]
                assert eq.derotate(raw[0], raw[1], n) == (value, other)
                assert eq.derotate(raw[2], raw[3], n) == (other, value)


def test_derotation_saturates_minimum():
    # -2048 cannot be negated in 12 bits, so a negated -2048 comes back as 2047
    assert eq.derotate(-2048, 0, 2) == (2047, 0)
    assert eq.derotate(0, -2048, 1) == (-2048, 0)
    assert eq.derotate(-2048, 0, 1) == (0, 2047)
    assert channel.quantize(-3000.0) == -2048 and channel.quantize(3000.0) == 2047


# WINDOW CHOICE
def test_window_choice_on_hand_made_energies():
    # a larger window standing alone loses to a run of three
    assert eq.choose_window([0, 0, 100, 100, 100, 0, 0, 110, 0]) == 4

    # equal runs: the larger peak wins wherever it lies
    assert eq.choose_window([100, 105, 0, 0, 0, 100, 110, 0, 0]) == 6
    assert eq.choose_window([100, 110, 0, 0, 0, 100, 105, 0, 0]) == 1

    # equal runs and equal peaks: the earlier run wins
    assert eq.choose_window([0, 100, 100, 0, 0, 0, 100, 100, 0]) == 2

    # every window passes a threshold of 0, so the one run ends at window 8
    assert eq.choose_window([0] * eq.WINDOWS) == 8


# NOISE-FREE DECODING
# On one burst of this set a sidelobe window holds more than 8/7 of the true
# window's energy, so no window of the channel is within the margin and the
# rule reports +4 for -4. It is the rule's known miss and the only one allowed.
KNOWN_NOISE_FREE_MISSES = [(hex(eq.DEFAULT_TSC[0]), 0, "urban", 4)]


def test_noise_free_every_code_and_offset():
    rng = random.Random(21)
    profiles = list(channel.PROFILES)
    missed = []
    for code in eq.DEFAULT_TSC:
        for window in range(channel.WINDOWS):
            for profile in profiles:
                bits, raw = receive_clean(rng, code, window, profile)
                out = eq.equalize(raw, code, eq.empty_record(), gen_cases.DEFAULT_CONFIG)
                where = (hex(code), window, profile)
                if out["timing"] != window - 4:
                    missed.append(where + (out["timing"],))
                    continue
                assert hard_errors(out, bits) == 0, where
    assert missed == KNOWN_NOISE_FREE_MISSES, missed


def test_equal_taps_report_true_timing():
    # the calibration's set of 864 bursts, 108 for each code
    count = 0
    for index in range(len(eq.DEFAULT_TSC)):
        for code, bits, raw in gen_cases.equal_taps_bursts(index):
            out = eq.equalize(raw, code, eq.empty_record(), gen_cases.DEFAULT_CONFIG)
            assert out["timing"] == gen_cases.EQUAL_TAPS_WINDOW - 4, (hex(code), count, out["timing"])
            assert hard_errors(out, bits) == 0, (hex(code), count)
            count += 1
    assert count == 864


# RECORDS AND CASE FILES
def test_record_pack_round_trip():
    rng = random.Random(31)
    records = [
        {"valid": 0, "timing": 0, "power": 0, "r00": 0, "r11": 0, "r10_re": 0, "r10_im": 0},
        {"valid": 1, "timing": -4, "power": 2047, "r00": 4095, "r11": 4095, "r10_re": -2048, "r10_im": 2047},
        {"valid": 1, "timing": 4, "power": 1, "r00": 1, "r11": 0, "r10_re": 2047, "r10_im": -2048},
    ]
    for _ in range(500):
        records.append({"valid": rng.randrange(2), "timing": rng.randrange(-4, 5),
                        "power": rng.randrange(2048), "r00": rng.randrange(4096),
                        "r11": rng.randrange(4096), "r10_re": rng.randrange(-2048, 2048),
                        "r10_im": rng.randrange(-2048, 2048)})
    for record in records:
        assert eq.unpack_record(*eq.pack_record(record)) == record


def small_case_file():
    cases = gen_cases.CaseFile("round_trip", 41)
    cases.burst(4, 2, 3, "snr15", 0, "urban")
    cases.burst(23, 7, 7, "clean", 8, "spread", tsc_write=(7, eq.DEFAULT_TSC[2]))
    cases.burst(4, 2, 3, "ci10", 5, "pair", config=gen_cases.config_with(irc_enable=0, cov_shift=5))
    cases.burst(9, 1, 0, "clean", 3, config=gen_cases.config_with(enable=0))
    bits, raw, _ = gen_cases.draw(cases.rng, eq.DEFAULT_TSC[1], "snr15", 2, "urban", beats=160)
    beats = [raw[n] + (30, 1, 1, int(n == 159)) for n in range(160)]
    cases.add(30, 1, 1, raw, bits, gen_cases.NOT_CHECKED, -2, kind=gen_cases.FRAMING_ERROR, beats=beats)
    bits, raw, _ = gen_cases.draw(cases.rng, eq.DEFAULT_TSC[5], "clean", 0, "single")
    cases.add(11, 6, 5, raw, bits, 0, -4, timing_check=True)
    return cases


def test_case_file_round_trip():
    cases = small_case_file()
    with tempfile.TemporaryDirectory() as directory:
        decoded = gen_cases.read_cases(cases.write(directory))
    assert len(decoded) == len(cases.bursts)
    fields = ("carrier", "slot", "tsc", "kind", "config", "tsc_write", "beats", "soft", "timing",
              "snr", "output", "limit", "true_timing", "timing_check")
    for original, back in zip(cases.bursts, decoded):
        for field in fields:
            assert original[field] == back[field], field
        assert [original["bits"][k] for k in eq.SOFT_BITS] == [back["bits"][k] for k in eq.SOFT_BITS]
    assert [burst["kind"] for burst in decoded] == [0, 0, 0, 2, 1, 0]
    assert decoded[1]["tsc_write"] == (7, eq.DEFAULT_TSC[2])
    assert [burst["timing_check"] for burst in decoded] == [0, 0, 0, 0, 0, 1]
    assert decoded[5]["true_timing"] == -4 and decoded[5]["limit"] == 0


def test_reader_rejects_bad_files():
    text = gen_cases.render(small_case_file().bursts)
    lines = text.splitlines()
    words = [index for index, line in enumerate(lines) if not line.startswith("//")]
    limit_line = words[gen_cases.FILE_HEADER_WORDS + gen_cases.LIMIT_OFFSET]
    bad = {
        "no generator line": "\n".join(lines[1:]),
        "missing word": "\n".join(lines[:-1]),
        "wrong count": "\n".join(lines[:words[0]] + ["%016x" % 9] + lines[words[0] + 1:]),
        "reserved word": "\n".join(lines[:words[-1]] + ["%016x" % 1]),
        "short word": "\n".join(lines[:-1] + ["1234"]),
        "reserved limit bit": "\n".join(lines[:limit_line] + ["%016x" % (1 << 17 | int(lines[limit_line], 16))]
                                        + lines[limit_line + 1:]),
    }
    with tempfile.TemporaryDirectory() as directory:
        path = os.path.join(directory, "bad.hex")
        for name, content in bad.items():
            with open(path, "w") as handle:
                handle.write(content + "\n")
            try:
                gen_cases.read_cases(path)
            except gen_cases.CaseFormatError:
                continue
            raise AssertionError("reader accepted a file with " + name)


def test_limit_check():
    transmitted = [0] * channel.BURST_BITS
    decided = list(transmitted)
    for k in eq.SOFT_BITS[:3]:
        decided[k] = 1
    assert gen_cases.check_limit(decided, transmitted, 3) == 3
    assert gen_cases.check_limit(decided, transmitted, gen_cases.NOT_CHECKED) == 3
    try:
        gen_cases.check_limit(decided, transmitted, 2)
    except gen_cases.GenerationError:
        return
    raise AssertionError("three errors passed a limit of two")


def test_committed_cases_are_current():
    # regenerating must give the committed files byte for byte
    with tempfile.TemporaryDirectory() as directory:
        for builder in gen_cases.BUILDERS:
            cases = builder()
            fresh = cases.write(directory)
            committed = os.path.join(gen_cases.CASES_DIR, cases.name + ".hex")
            assert os.path.exists(committed), committed
            with open(fresh) as new, open(committed) as old:
                assert new.read() == old.read(), cases.name + ".hex differs from a fresh run"
            decoded = gen_cases.read_cases(committed)
            assert len(decoded) == len(cases.bursts)


def test_case_files_replay():
    # rerun the model from what the bench reads, with one statistics state per file
    for builder in gen_cases.BUILDERS:
        path = os.path.join(gen_cases.CASES_DIR, builder.__name__[len("build_"):] + ".hex")
        records = [eq.empty_record() for _ in range(eq.CONTEXTS)]
        registers = list(eq.DEFAULT_TSC)
        for index, burst in enumerate(gen_cases.read_cases(path)):
            where = "%s burst %d" % (os.path.basename(path), index)
            if burst["tsc_write"] is not None:
                registers[burst["tsc_write"][0]] = burst["tsc_write"][1]
            last = [beat[7] for beat in burst["beats"]]
            if burst["kind"] != gen_cases.NORMAL:
                assert burst["output"] == 0 and not any(burst["soft"]), where
                assert burst["kind"] != gen_cases.DISCARDED or not burst["config"]["enable"], where
                continue
            assert len(burst["beats"]) == eq.BURST_BEATS and last == [0] * 155 + [1], where
            tags = {beat[4:7] for beat in burst["beats"]}
            assert tags == {(burst["carrier"], burst["slot"], burst["tsc"])}, where
            assert burst["carrier"] < eq.CARRIERS and burst["config"]["enable"], where
            context = burst["carrier"] * 8 + burst["slot"]
            raw = [beat[:4] for beat in burst["beats"]]
            out = eq.equalize(raw, registers[burst["tsc"]], records[context], burst["config"])
            records[context] = out["record"]
            assert out["beats"] == burst["soft"], where
            assert (out["timing"], out["snr"], burst["output"]) == (burst["timing"], burst["snr"], 1), where
            gen_cases.check_limit(out["bits"], burst["bits"], burst["limit"])
            assert not burst["timing_check"] or out["timing"] == burst["true_timing"], where


def test_framing_cases():
    bursts = gen_cases.read_cases(os.path.join(gen_cases.CASES_DIR, "framing.hex"))
    broken = [burst for burst in bursts if burst["kind"] == gen_cases.FRAMING_ERROR]
    lengths = sorted(len(burst["beats"]) for burst in broken)
    assert lengths[:3] == [1, 100, 155] and lengths[-2:] == [157, 160]
    for burst in broken:
        last = [n for n, beat in enumerate(burst["beats"]) if beat[7]]
        assert last == [len(burst["beats"]) - 1]
        first = burst["beats"][0][4:7]
        assert first == (burst["carrier"], burst["slot"], burst["tsc"])
        changed = any(beat[4:7] != first for beat in burst["beats"])
        assert len(burst["beats"]) != eq.BURST_BEATS or changed or burst["carrier"] >= eq.CARRIERS
    assert bursts[-1]["kind"] == gen_cases.NORMAL


# INTERFERENCE REJECTION
def test_irc_gain():
    rng = random.Random(51)
    errors = {1: 0, 0: 0}
    for _ in range(60):
        code = eq.DEFAULT_TSC[rng.randrange(8)]
        window = rng.randrange(channel.WINDOWS)
        bits, raw, _ = gen_cases.draw(rng, code, "ci0", window, "urban")
        for irc in (1, 0):
            out = eq.equalize(raw, code, eq.empty_record(), gen_cases.config_with(irc_enable=irc))
            errors[irc] += hard_errors(out, bits)
    assert errors[1] * 2 < errors[0], errors


# DEGENERATE INPUTS
def check_finite(out):
    params = out["internals"]["params"]
    table = out["internals"]["table"]
    assert params["delta"] >= eq.LOAD_FLOOR
    assert params["d0"] >= params["delta"] and params["d1"] >= params["delta"]
    assert 0 < params["g0"] < 1 << 15 and 0 < params["g1"] < 1 << 15
    assert -4096 <= params["l10_re"] < 4096 and -4096 <= params["l10_im"] < 4096
    assert 0 <= table["shift"] < 32
    for antenna in range(2):
        for re, im in table["base"][antenna] + [table["tap4"][antenna]]:
            assert -512 <= re < 512 and -512 <= im < 512
    assert 0 <= out["internals"]["energy"] < 1 << 27
    assert 0 <= out["snr"] < 256 and -4 <= out["timing"] <= 4
    assert all(-32 <= value < 32 for value in out["soft"].values())
    assert eq.unpack_record(*eq.pack_record(out["record"])) == out["record"]


def test_degenerate_inputs_stay_finite():
    rng = random.Random(61)
    code = eq.DEFAULT_TSC[3]
    inputs = []
    for condition in ("dead_clean", "dead", "identical_clean", "identical", "inr30", "inr40", "clipped"):
        inputs.append(gen_cases.draw(rng, code, condition, 4, "urban")[1])
    inputs.append(gen_cases.draw(rng, code, "clean", 2, "single", integer=True)[1])
    bits = channel.burst_bits(rng, code)
    full = [[-2048 + 0j] + [0j] * 4, [-2048j] + [0j] * 4]
    inputs.append(channel.rotate_and_quantize(channel.receive(rng, bits, 4, full)))
    inputs.append([(-2048, -2048, -2048, -2048)] * eq.BURST_BEATS)
    inputs.append([(0, 0, 0, 0)] * eq.BURST_BEATS)
    inputs.append([(2047, -2048, 0, 0)] * eq.BURST_BEATS)
    for raw in inputs:
        for irc in (1, 0):
            record = eq.empty_record()
            for _ in range(3):
                out = eq.equalize(raw, code, record, gen_cases.config_with(irc_enable=irc))
                check_finite(out)
                record = out["record"]


def test_zero_residual_on_integer_taps():
    rng = random.Random(71)
    code = eq.DEFAULT_TSC[6]
    bits, raw, _ = gen_cases.draw(rng, code, "clean", 5, "urban", integer=True)
    out = eq.equalize(raw, code, eq.empty_record(), gen_cases.DEFAULT_CONFIG)
    measured = out["internals"]["measured"]
    assert measured == {"r00": 0, "r11": 0, "r10_re": 0, "r10_im": 0}
    assert out["internals"]["params"]["d1"] == eq.LOAD_FLOOR
    assert hard_errors(out, bits) == 0


def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc()
        else:
            print("ok   %s" % name)
    print("%d of %d tests failed" % (failed, len(tests)) if failed else "all %d tests passed" % len(tests))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
