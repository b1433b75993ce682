#!/usr/bin/env python3
# ============================================================================
# test_model.py : self-checks of the reference model and cases
# ============================================================================
import filecmp
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fit_arith
import flim_model as fm
import gen_cases

ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")
CASES     = ["workload", "mixed", "config", "tail", "errors", "corner", "credit", "stall", "resets", "min_count"]

# MIN_COUNT that the reset runs of the bench write after each pass
RESET_RUN_MINIMUM = 1000

GAUSSIAN = [0] * 60
GAUSSIAN[2:8] = [1000, 9000, 22000, 22000, 9000, 2536]

DECAY = [0, 40, 900, 2100, 2400, 2100, 1800, 1500, 1300, 1100, 950, 800, 690, 590, 500, 430,
         370, 320, 270, 230, 200, 170, 150, 130, 110, 95, 80, 70, 60, 52, 45, 38, 33, 28, 24,
         21, 18, 15, 13, 11, 10, 9, 8, 7, 6, 6, 5, 5, 4, 4, 4, 3, 3, 3, 3, 2, 2, 2, 2, 2]


def run(*packets):
    model = fm.FlimModel()
    return model, model.run([beat for packet in packets for beat in packet])


def direct_fit(hist, irf=GAUSSIAN, shift=0, background=0, limit=6, threshold=16, bin_width=208):
    return fit_arith.fit_pixel(hist, irf, shift, background, limit, threshold, bin_width)

# ----------------------------------------------------------------------------
# Packet and word layout
# ----------------------------------------------------------------------------
def test_pixel_packet_layout():
    beats = fm.pixel_packet(0x0105, list(range(1, 61)), 0x0123, shift=3)
    assert len(beats) == 32
    assert beats[0] == (0x00030105, False)
    assert beats[1] == (0x00000123, False)
    assert beats[2] == (0x00020001, False)
    assert beats[31] == (0x003C003B, True)


def test_irf_packet_layout():
    beats = fm.irf_packet(list(range(60)))
    assert len(beats) == 31
    assert beats[0] == (0x40000000, False)
    assert beats[1] == (0x00010000, False)
    assert beats[30] == (0x003B003A, True)


def test_read_words():
    _, results = run(fm.read_packet(0x00), fm.read_packet(0x00), fm.read_packet(0x03))
    assert [r.tuser for r in results] == [1, 1, 1]
    assert results[0].data == 0x00000000464C0100
    assert results[1].data == 0x00400000464C0100
    assert results[2].data == 0x0080000300000006


def test_pixel_word():
    model, results = run(fm.irf_packet(GAUSSIAN), fm.pixel_packet(0x0ABC, DECAY, 8, shift=1))
    expected = direct_fit(DECAY, shift=1, background=8)
    word = results[0].data
    assert results[0].tuser == 0
    assert word & 0xFFFF == 0x0ABC
    assert (word >> 16) & 0xFFFF == expected["tau"]
    assert (word >> 32) & 0xFFFF == expected["amp"]
    assert (word >> 48) & 0x3 == expected["status"]
    assert (word >> 50) & 0x1 == 0
    assert (word >> 51) & 0x7 == expected["iters"]
    assert word >> 54 == 0
    assert expected["status"] != fit_arith.STATUS_NOFIT
    assert direct_fit(DECAY, shift=0, background=8) != expected != direct_fit(DECAY, shift=1, background=0)


def test_background_uses_all_bits():
    _, results = run(fm.irf_packet(GAUSSIAN), fm.pixel_packet(1, DECAY, 0x1008, spare_background=0xFFFF))
    expected = direct_fit(DECAY, background=0x1008)
    assert expected != direct_fit(DECAY, background=0x0008)
    assert (results[0].data >> 16) & 0xFFFFFFFF == (expected["amp"] << 16) | expected["tau"]


def test_no_fit_word():
    late_only = [0] * 30 + [5] * 30
    _, results = run(fm.read_packet(0x00), fm.pixel_packet(7, late_only, 0))
    assert results[1].data == (1 << 54) | (3 << 48) | 7

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
def test_reset_values_and_unknown_addresses():
    addresses = [0x00, 0x01, 0x02, 0x03, 0x04, 0x06, 0x08, 0x40, 0xFF]
    _, results = run(*[fm.read_packet(a) for a in addresses])
    values = [r.data & 0xFFFFFFFF for r in results]
    assert values == [0x464C0100, 208, 16, 6, 4096, 0, 0, 0, 0]
    assert [(r.data >> 32) & 0xFF for r in results] == addresses
    assert not any(r.timed for r in results)


def test_timed_registers():
    _, results = run(fm.read_packet(0x05), fm.read_packet(0x07), fm.read_packet(0x06))
    assert [r.timed for r in results] == [True, True, False]
    assert fm.exp_word(results[0]).startswith("1")
    assert fm.exp_word(results[2]).startswith("0")


def test_result_count_after_hold():
    model = fm.FlimModel()
    model.run(fm.irf_packet(GAUSSIAN) + fm.pixel_packet(1, DECAY, 8) + fm.read_packet(0x00))
    assert model.run(fm.read_packet(0x07))[0].timed
    model.hold(len(model.results))
    exact = model.run(fm.read_packet(0x07) + fm.read_packet(0x07))
    assert [r.timed for r in exact] == [False, False]
    assert [r.data & 0xFFFFFFFF for r in exact] == [1, 1]
    model.run(fm.pixel_packet(2, DECAY, 8))
    assert model.run(fm.read_packet(0x07))[0].timed


def test_write_masks_and_ignored_writes():
    _, results = run(fm.config_packet(0x02, 0xABCD1234), fm.config_packet(0x03, 0xFFFFFFF8),
                     fm.config_packet(0x04, 0xFF123456), fm.config_packet(0x00, 0),
                     fm.config_packet(0x06, 5), fm.config_packet(0x41, 5),
                     *[fm.read_packet(a) for a in (0x02, 0x03, 0x04, 0x00, 0x06, 0x41)])
    assert [r.data & 0xFFFFFFFF for r in results] == [0x1234, 0, 0x123456, 0x464C0100, 0, 0]

# ----------------------------------------------------------------------------
# Stream order
# ----------------------------------------------------------------------------
def test_config_applies_in_stream_order():
    packets = [fm.irf_packet(GAUSSIAN), fm.pixel_packet(0, DECAY, 0),
               fm.config_packet(0x02, 3000), fm.read_packet(0x02), fm.pixel_packet(1, DECAY, 0),
               fm.config_packet(0x01, 300), fm.pixel_packet(2, DECAY, 0)]
    _, results = run(*packets)
    assert len(results) == 4
    old = direct_fit(DECAY)
    new = direct_fit(DECAY, threshold=3000)
    wide = direct_fit(DECAY, threshold=3000, bin_width=300)
    assert old["iters"] != new["iters"] and new["tau"] != wide["tau"]
    assert (results[0].data >> 51) & 0x7 == old["iters"]
    assert results[1].data & 0xFFFFFFFF == 3000
    assert (results[2].data >> 51) & 0x7 == new["iters"]
    assert (results[3].data >> 16) & 0xFFFF == wide["tau"]
    assert [r.data >> 54 for r in results] == [0, 1, 2, 3]


def test_iteration_limit_zero_is_one():
    _, results = run(fm.irf_packet(GAUSSIAN), fm.config_packet(0x03, 0), fm.pixel_packet(0, DECAY, 0),
                     fm.read_packet(0x03))
    expected = direct_fit(DECAY, limit=1)
    assert (results[0].data >> 51) & 0x7 == 1
    assert (results[0].data >> 48) & 0x3 == expected["status"] == fit_arith.STATUS_LIMIT
    assert results[1].data & 0xFFFFFFFF == 0


def test_irf_table_and_reset_irf():
    _, results = run(fm.pixel_packet(0, DECAY, 0), fm.irf_packet(GAUSSIAN), fm.pixel_packet(1, DECAY, 0))
    zero = direct_fit(DECAY, irf=[0] * 60)
    loaded = direct_fit(DECAY)
    assert zero["tau"] != loaded["tau"]
    assert (results[0].data >> 16) & 0xFFFF == zero["tau"]
    assert (results[1].data >> 16) & 0xFFFF == loaded["tau"]


def test_tags_wrap():
    _, results = run(*[fm.read_packet(0x00) for _ in range(1030)])
    assert [r.data >> 54 for r in results[1022:1027]] == [1022, 1023, 0, 1, 2]

# ----------------------------------------------------------------------------
# Minimum count
# ----------------------------------------------------------------------------
def fields(word):
    return dict(index=word & 0xFFFF, tau=(word >> 16) & 0xFFFF, amp=(word >> 32) & 0xFFFF,
                status=(word >> 48) & 0x3, flag=(word >> 50) & 0x1, passes=(word >> 51) & 0x7, tag=word >> 54)


def test_min_count_decision():
    total = sum(DECAY)
    late_zero = DECAY[:30] + [0] * 30
    early_zero = [0] * 30 + DECAY[30:]
    packets = [fm.irf_packet(GAUSSIAN), fm.config_packet(0x08, total + 1), fm.pixel_packet(1, DECAY, 8),
               fm.config_packet(0x08, total), fm.pixel_packet(2, DECAY, 8),
               fm.config_packet(0x08, sum(late_zero) + 1), fm.pixel_packet(3, late_zero, 0),
               fm.config_packet(0x08, sum(early_zero) + 1), fm.pixel_packet(4, early_zero, 0),
               fm.config_packet(0x08, sum(late_zero)), fm.pixel_packet(5, late_zero, 0),
               fm.config_packet(0x08, 1), fm.pixel_packet(6, [0] * 60, 0)]
    _, results = run(*packets)
    words = [fields(r.data) for r in results]
    assert [r.tuser for r in results] == [0] * 6
    below = dict(tau=0, amp=0, status=fit_arith.STATUS_NOFIT, flag=0, passes=7)

    # one count below, then exactly at the minimum
    assert {k: words[0][k] for k in below} == below
    fitted = direct_fit(DECAY, background=8)
    assert words[1]["passes"] == fitted["iters"] > 0 and words[1]["tau"] == fitted["tau"]

    # zero late or early sum below the minimum, then at it
    assert {k: words[2][k] for k in below} == below
    assert {k: words[3][k] for k in below} == below
    assert words[4]["status"] == fit_arith.STATUS_NOFIT and words[4]["passes"] == 0

    # no counts at all against a minimum of 1
    assert {k: words[5][k] for k in below} == below
    assert [w["index"] for w in words] == [1, 2, 3, 4, 5, 6]
    assert [w["tag"] for w in words] == [0, 1, 2, 3, 4, 5]


def test_min_count_zero_changes_nothing():
    for hist in [DECAY, [0] * 60, DECAY[:30] + [0] * 30, [1] + [0] * 59]:
        assert direct_fit(hist) == fit_arith.fit_pixel(hist, GAUSSIAN, 0, 0, 6, 16, 208, min_count=0)
    _, plain = run(fm.irf_packet(GAUSSIAN), fm.pixel_packet(0, DECAY, 8))
    _, zero = run(fm.irf_packet(GAUSSIAN), fm.config_packet(0x08, 0), fm.pixel_packet(0, DECAY, 8))
    assert plain[0].data == zero[0].data


def test_min_count_register():
    model, results = run(fm.read_packet(0x08), fm.config_packet(0x08, 0xFFFFFFFF), fm.read_packet(0x08),
                         fm.read_packet(0x03), fm.config_packet(0x08, 100), fm.read_packet(0x08),
                         fm.read_packet(0x03))
    assert [r.data & 0xFFFFFFFF for r in results] == [0, 0x3FFFFF, 6, 100, 6]
    assert [(r.data >> 32) & 0xFF for r in results] == [0x08, 0x08, 0x03, 0x08, 0x03]
    assert not any(r.timed for r in results)

    # kept through a receive reset, cleared by a core reset
    model.run(fm.config_packet(0x08, 1234) + fm.pixel_packet(0, DECAY, 0)[:5])
    model.receive_reset()
    assert model.error_count == 1 and not model.packet
    assert model.run(fm.read_packet(0x08))[0].data & 0xFFFFFFFF == 1234
    model.reset()
    assert model.run(fm.read_packet(0x08))[0].data & 0xFFFFFFFF == 0


def test_min_count_applies_in_stream_order():
    packets = [fm.irf_packet(GAUSSIAN), fm.pixel_packet(0, DECAY, 0), fm.config_packet(0x08, 1 << 21),
               fm.pixel_packet(1, DECAY, 0), fm.read_packet(0x08), fm.config_packet(0x08, 0),
               fm.pixel_packet(2, DECAY, 0)]
    _, results = run(*packets)
    passes = [fields(r.data)["passes"] for r in results]
    assert passes[0] == passes[3] == direct_fit(DECAY)["iters"]
    assert passes[1] == 7
    assert results[2].data & 0xFFFFFFFF == 1 << 21
    assert (results[0].data >> 16) & 0x3FFFFFFFFF == (results[3].data >> 16) & 0x3FFFFFFFFF

# ----------------------------------------------------------------------------
# Malformed packets
# ----------------------------------------------------------------------------
def test_cut_and_overlong_packets():
    pixel = fm.pixel_packet(3, DECAY, 0)
    cut = fm.frame([word for word, _ in pixel[:10]])
    long = fm.frame([word for word, _ in pixel] + [0])
    irf_cut = fm.frame([word for word, _ in fm.irf_packet([0xFFFF] * 60)[:6]])
    bad = [cut, long, irf_cut, fm.frame([0x50000000]), fm.frame([0x10000002, 1, 1]),
           fm.frame([0x20000000, 0]), fm.frame([0x30000000, 0])]
    model, results = run(fm.irf_packet(GAUSSIAN), *bad, fm.read_packet(0x06), pixel)
    assert len(results) == 2
    assert results[0].data == (0x06 << 32) | 7
    assert results[1].data >> 54 == 1
    assert (results[1].data >> 16) & 0xFFFF == direct_fit(DECAY)["tau"]
    assert model.irf == GAUSSIAN


def test_error_count_saturates():
    model = fm.FlimModel()
    for _ in range(0x10005):
        model.push(0xF0000000, True)
    assert model.run(fm.read_packet(0x06))[0].data & 0xFFFFFFFF == 0xFFFF

# ----------------------------------------------------------------------------
# Lifetime trial
# ----------------------------------------------------------------------------
def test_lifetime_trial():
    # IRF table and the first bins of the 33-bin pixel
    assert gen_cases.IRF_TRIAL == [290, 3539, 15860, 26149, 15860, 3539, 290, 9] + [0] * 52
    pixel = gen_cases.trial_pixel(33)
    words = [(high << 16) | low for low, high in zip(pixel.hist[0::2], pixel.hist[1::2])]
    assert words[:4] == [0x007F000A, 0x05DC028A, 0x07F907BE, 0x078B07C6]
    assert len(gen_cases.TRIAL_LIFETIMES) == 141

    # every lifetime
    failures = trial_failures("", gen_cases.IRF_TRIAL, gen_cases.trial_pixel)
    assert not failures, f"{len(failures)} of 141 lifetimes not within 1% with status 0: " + "; ".join(failures)


def test_bright_trial():
    # the first pixel of the bright trial at 18.75 bins, and the IRF of sigma 2
    pixel = gen_cases.peak_pixel(18.75, gen_cases.IRF_TRIAL)
    assert pixel.hist[:8] == [321, 4225, 21575, 49423, 64426, 65000, 61945, 58738]
    assert (sum(pixel.hist[:30]), sum(pixel.hist[30:])) == (1066207, 264712)
    assert sum(gen_cases.peak_pixel(22.25, gen_cases.IRF_SIGMA2).hist) == 1617345

    # every lifetime, both IRFs, peak bin 65,000
    failures = []
    for name, irf in [("sigma 1, ", gen_cases.IRF_TRIAL), ("sigma 2, ", gen_cases.IRF_SIGMA2)]:
        failures += trial_failures(name, irf, lambda tau, irf=irf: gen_cases.peak_pixel(tau, irf))
    assert not failures, f"{len(failures)} of 282 bright lifetimes not within 1% with status 0: " + "; ".join(failures)


# Lifetimes of the trial whose fit at ITER_LIMIT 7 is off by more than 1% or
# not converged
def trial_failures(name, irf, pixel_of):
    failures = []
    for tau in gen_cases.TRIAL_LIFETIMES:
        result = direct_fit(pixel_of(tau).hist, irf=irf, limit=7)
        true = tau * 208
        error = result["tau"] / true - 1
        if abs(error) > 0.01 or result["status"] != fit_arith.STATUS_CONVERGED:
            failures.append(f"{name}{tau:g} bins: {result['tau']} ps for {true:g} ps ({100 * error:+.2f}%), "
                            f"status {result['status']}")
    return failures

# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------
def check_case(name):
    items = fm.parse_stim(os.path.join(CASES_DIR, name + ".stim"))
    expected = fm.parse_exp(os.path.join(CASES_DIR, name + ".exp"))
    model = fm.FlimModel()
    results = []
    for item in items:
        if item[0] == "beat":
            results += model.push(item[1], item[2])
        elif item[0] == "hold":
            assert item[1] <= len(results), f"{name}: hold for {item[1]} results after {len(results)}"
            model.hold(item[1])
    assert not model.packet, f"{name}: stimulus ends inside a packet"
    assert fm.expected_entries(results) == expected, f"{name}: model disagrees with the expected file"
    assert len(expected) > 0
    return model, results


def pixel_totals(name):
    totals = []
    packet = []
    for tdata, tlast in fm.stim_beats(fm.parse_stim(os.path.join(CASES_DIR, name + ".stim"))):
        packet.append(tdata)
        if tlast:
            if packet[0] >> 28 == fm.PKT_PIXEL and len(packet) == 32:
                totals.append(sum((word & 0xFFFF) + (word >> 16) for word in packet[2:]))
            packet = []
    return totals


def test_cases_match_model():
    for name in CASES:
        check_case(name)


def test_case_contents():
    _, workload = check_case("workload")
    assert len(workload) >= 512
    assert all(r.fit["iters"] == 6 for r in workload)
    assert [r.fit["index"] for r in workload] == list(range(len(workload)))

    _, mixed = check_case("mixed")
    passes = {r.fit["iters"] for r in mixed}
    assert passes == {0, 1, 2, 3, 4, 5, 6}

    model, errors = check_case("errors")
    assert model.error_count == 50 and errors[-1].data & 0xFFFFFFFF == 50

    _, tail = check_case("tail")
    counts = [r.data & 0xFFFFFFFF for r in tail if r.address == fm.REG_RESULT_COUNT and not r.timed]
    assert counts == [255, 1255]

    _, credit = check_case("credit")
    assert len(credit) > fm.TAG_SLOTS

    _, resets = check_case("resets")
    assert [r.tuser for r in resets] == [0, 1] + [0] * 7
    assert min(pixel_totals("resets")) > RESET_RUN_MINIMUM

    check_min_count_case()


# The bench finds the dark workload as the last DIM_BLOCKS sides of the case.
def check_min_count_case():
    items = fm.parse_stim(os.path.join(CASES_DIR, "min_count.stim"))
    beats = fm.stim_beats(items)
    assert beats[0] == ((fm.PKT_CONFIG << 28) | fm.REG_MIN_COUNT, False)
    model, results = check_case("min_count")
    words = [fields(r.data) for r in results]

    # nothing fitted before the IRF table
    first = next(k for k, r in enumerate(results) if r.tuser)
    assert first == 16 and all(w["passes"] == 7 for w in words[:first])
    assert results[first].data & 0xFFFFFFFF == 120000
    counts = [r.data & 0xFFFFFFFF for r in results if r.address == fm.REG_RESULT_COUNT and not r.timed]
    assert counts[0] == 16 and counts[1] == 24

    # every kind of outcome, bit 50 clear in all
    pixels = [w for r, w in zip(results, words) if not r.tuser]
    assert not any(w["flag"] for w in pixels)
    assert {w["passes"] for w in pixels if w["status"] == fit_arith.STATUS_NOFIT} == {0, 7}
    assert all(w["tau"] == w["amp"] == 0 for w in pixels if w["passes"] == 7)

    # register reads
    minimum = [r.data & 0xFFFFFFFF for r in results if r.address == fm.REG_MIN_COUNT]
    assert (1 << 22) - 1 in minimum and 100 in minimum and 1000 in minimum
    assert all(r.data & 0xFFFFFFFF == 6 for r in results if r.address == fm.REG_ITER_LIMIT)

    # dark workload: four blocks of 64, a quarter below the minimum
    blocks = [words[len(words) - 256 + 64 * b:len(words) - 192 + 64 * b] for b in range(4)]
    for block in blocks:
        assert sum(w["passes"] == 7 for w in block) == 16
        assert all(w["passes"] in (6, 7) for w in block)
    assert model.registers[fm.REG_MIN_COUNT] == 200


def test_generator_is_deterministic():
    with tempfile.TemporaryDirectory() as scratch:
        subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), scratch],
                       check=True, stdout=subprocess.DEVNULL, timeout=120)
        names = sorted(os.listdir(scratch))
        committed = sorted(name for name in os.listdir(CASES_DIR)
                           if os.path.isfile(os.path.join(CASES_DIR, name)))
        assert names == committed, f"generated {names}, committed {committed}"
        _, mismatch, errors = filecmp.cmpfiles(scratch, CASES_DIR, names, shallow=False)
        assert not mismatch and not errors, f"regenerated files differ: {mismatch + errors}"

# ----------------------------------------------------------------------------
# Plain runner
# ----------------------------------------------------------------------------
def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
