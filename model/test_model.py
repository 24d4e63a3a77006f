#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_model.py : self-tests of the reference model
# ---------------------------------------------------------------------------

import contextlib
import filecmp
import io
import sys
import tempfile
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import qc_code as qc  # noqa: E402
import decoder  # noqa: E402
import dram  # noqa: E402
import make_cases  # noqa: E402
import schedule  # noqa: E402

CODE = qc.build_code()
PRIMARY = qc.primary_schedule(CODE)


def random_codeword(seed):
    rng = dram.generator(seed)
    info = np.array([rng.getrandbits(1) for _ in range(dram.INFO_BITS)], dtype=np.uint8)
    return qc.encode(CODE, info.reshape(qc.INFO_COLUMNS, qc.Z))


def noisy_frame(seed, ebn0):
    word = random_codeword(seed)
    return word, dram.awgn_llr(word, dram.noise_sigma(ebn0), dram.generator(seed + 1))


# ---------------------------------------------------------------------------
# Code
# ---------------------------------------------------------------------------

def test_base_matrix_shape():
    present = CODE.base >= 0
    assert (present.sum(axis=1) == qc.ROW_DEGREE).all()
    info_weights = present[:, :qc.INFO_COLUMNS].sum(axis=0)
    assert set(info_weights.tolist()) == {4, 5}
    assert (info_weights == 5).sum() == qc.WEIGHT5_COLUMNS
    assert qc.four_cycles(CODE.base) == 0


def test_adjacent_layers_disjoint():
    assert schedule.adjacent_reuse(PRIMARY) == []
    assert schedule.adjacent_reuse(qc.hazard_schedule(CODE)) == []
    natural = schedule.select_schedule("natural")
    assert schedule.adjacent_reuse(natural) != []


def test_encoder_meets_parity():
    word = random_codeword(11)
    assert qc.is_codeword(CODE, word)
    word[40, 17] ^= 1
    assert not qc.is_codeword(CODE, word)


def test_edge_words():
    words = PRIMARY.edge_words()
    assert len(words) == 256
    first = words[0] & 0xFFFF
    column, shift = PRIMARY.layers[0][0]
    assert first == column | (shift << 7) and first >> 15 == 0
    second = words[0] >> 16
    column, shift = PRIMARY.layers[0][1]
    assert second == column | (shift << 7)


# ---------------------------------------------------------------------------
# Decoder
# ---------------------------------------------------------------------------

def scalar_iterations(schedule_, llr, iterations, offset=1):
    # Lane by lane, edge by edge, straight from the algorithm's description
    def sat(x):
        return max(-127, min(127, x))

    def expand(message, j):
        min1, min2, index, signs = message
        negative = (sum(signs) + signs[j]) % 2
        magnitude = min2 if j == index else min1
        return -magnitude if negative else magnitude

    posterior = [[-7 if v == -8 else int(v) for v in row] for row in llr]
    messages = {}
    for _ in range(iterations):
        for t, layer in enumerate(schedule_.layers):
            for i in range(qc.Z):
                old = messages.get((t, i))
                extrinsic = []
                for j, (c, s) in enumerate(layer):
                    e_old = expand(old, j) if old else 0
                    extrinsic.append(sat(posterior[c][(i + s) % qc.Z] - e_old))
                min1, min2, index = abs(extrinsic[0]), 127, 0
                for j in range(1, len(layer)):
                    x = abs(extrinsic[j])
                    if x < min1:
                        min1, min2, index = x, min1, j
                    elif x < min2:
                        min2 = x
                new = (min(max(min1 - offset, 0), 24), min(max(min2 - offset, 0), 24), index,
                       [int(x < 0) for x in extrinsic])
                for j, (c, s) in enumerate(layer):
                    posterior[c][(i + s) % qc.Z] = sat(extrinsic[j] + expand(new, j))
                messages[(t, i)] = new
    return np.array(posterior)


def test_scalar_reference_agrees():
    _, llr = noisy_frame(81, 5.5)
    llr[0, :4] = -8
    for iterations in (1, 2):
        result = decoder.decode(PRIMARY, llr, iter_limit=iterations, min_iter=iterations)
        assert (result.posterior == scalar_iterations(PRIMARY, llr, iterations)).all()


def test_running_minimum_matches_sort():
    rng = np.random.default_rng(3)
    magnitude = rng.integers(0, 20, size=(qc.ROW_DEGREE, qc.Z))
    min1, min2, index = decoder.running_minimum(magnitude)
    ordered = np.sort(magnitude, axis=0)
    assert (min1 == ordered[0]).all()
    assert (min2 == ordered[1]).all()
    assert (index == np.argmin(magnitude, axis=0)).all()


def test_noiseless_stops_after_one_iteration():
    word = random_codeword(21)
    result = decoder.decode(PRIMARY, dram.clean_llr(word))
    assert result.passed and result.iterations == 1
    assert (result.bits == word).all()


def test_minus_eight_loads_as_minus_seven():
    word, llr = noisy_frame(23, 6.0)
    clipped = llr.copy()
    clipped[word == 1] = -7
    llr[word == 1] = -8
    assert (decoder.load_channel(llr) == clipped).all()
    assert (decoder.decode(PRIMARY, llr).posterior == decoder.decode(PRIMARY, clipped).posterior).all()


def test_noisy_frame_corrected():
    word, llr = noisy_frame(31, 6.0)
    assert ((llr < 0) != word).any()
    result = decoder.decode(PRIMARY, llr)
    assert result.passed and result.iterations > 1
    assert (result.bits == word).all()


def test_rotated_storage_same_result():
    _, llr = noisy_frame(41, 5.5)
    plain = decoder.decode(PRIMARY, llr)
    rotated = decoder.decode(PRIMARY, llr, rotated=True)
    assert plain.iterations == rotated.iterations
    assert (plain.posterior == rotated.posterior).all()


def test_pass_checks_cover_every_lane_once():
    passes = decoder.pass_checks(80)
    assert len(passes) == 2 and len(decoder.pass_checks(160)) == 1
    assert sorted(np.concatenate(passes).tolist()) == list(range(qc.Z))
    assert passes[0][:3].tolist() == [0, 1, 2] and passes[0][20] == 40
    assert passes[1][0] == 20 and passes[1][-1] == 159


def test_two_passes_same_result():
    _, llr = noisy_frame(43, 5.5)
    plain = decoder.decode(PRIMARY, llr)
    passes = decoder.decode(PRIMARY, llr, lanes=80)
    assert plain.iterations == passes.iterations and plain.outcome == passes.outcome
    assert (plain.posterior == passes.posterior).all()


def test_first_write_first_breaks_two_passes():
    _, llr = noisy_frame(43, 5.5)
    plain = decoder.decode(PRIMARY, llr, lanes=80)
    broken = decoder.decode(PRIMARY, llr, lanes=80, order=decoder.FIRST_WRITE_FIRST)
    assert broken.iterations != plain.iterations or (broken.posterior != plain.posterior).any()


def test_min_iter_and_limit():
    word, llr = noisy_frame(51, 8.0)
    assert decoder.decode(PRIMARY, llr, min_iter=4).iterations == 4
    limited = decoder.decode(PRIMARY, llr, iter_limit=1)
    assert not limited.passed and limited.iterations == 1


def widest_sum(clamp, seed=29, ebn0=8.0):
    # Largest magnitude that any saturating add of the decoder sees, over a
    # frame held for twelve iterations, so its messages grow after it has
    # converged.
    seen = [0]
    plain_saturate = decoder.saturate
    plain_clamp = decoder.MAGNITUDE_CLAMP

    def watched(x):
        seen[0] = max(seen[0], int(np.abs(x).max()))
        return plain_saturate(x)

    decoder.saturate = watched
    decoder.MAGNITUDE_CLAMP = clamp
    try:
        _, llr = noisy_frame(seed, ebn0)
        decoder.decode(PRIMARY, llr, iter_limit=12, min_iter=12)
    finally:
        decoder.saturate = plain_saturate
        decoder.MAGNITUDE_CLAMP = plain_clamp
    return seen[0]


def test_posterior_never_saturates():
    # A channel value of 7 and five messages of 24 fill the 8-bit posterior
    # exactly, so no sum reaches the saturation that would flip a correct bit.
    assert 7 + 5 * decoder.MAGNITUDE_CLAMP <= decoder.POSTERIOR_MAX
    assert widest_sum(decoder.MAGNITUDE_CLAMP) <= decoder.POSTERIOR_MAX
    assert widest_sum(127) > decoder.POSTERIOR_MAX


def test_sign_change_blocks_stop():
    # Find a frame whose iteration met every parity with a sign still changing
    for seed in range(100, 140):
        _, llr = noisy_frame(seed, 7.0)
        result = decoder.decode(PRIMARY, llr)
        flagged = [k for k, h in enumerate(result.history, 1) if h.parity_met and h.sign_changed]
        if flagged:
            assert result.iterations > flagged[0]
            assert not result.history[flagged[0] - 1].ok
            return
    raise AssertionError("no frame met parity with a sign change")


def test_message_pack_layout():
    message = decoder.Message(min1=np.array([5]), min2=np.array([9]), index=np.array([3]),
                              signs=np.zeros((qc.ROW_DEGREE, 1), dtype=bool))
    message.signs[31, 0] = True
    word = message.pack(0)
    assert word & 0x7F == 5 and (word >> 7) & 0x7F == 9 and (word >> 14) & 0x1F == 3
    assert word >> 19 == 1 << 31 and word < 1 << 51
    value = message.expand()[:, 0]
    assert value[3] == -9 and value[31] == 5 and value[0] == -5


# ---------------------------------------------------------------------------
# Frame layout, target and SEC-DED
# ---------------------------------------------------------------------------

def test_info_layout_round_trip():
    rng = dram.generator(61)
    target = dram.make_target(rank=1, bank_group=2, bank=3, row=1234, column=0x200)
    header = dram.header_with_target(target, dram.random_bytes(rng, dram.HEADER_BYTES))
    image = dram.random_words(rng, dram.IMAGE_WORDS)
    bits = dram.info_bits(header, image)
    assert bits[0, 0] == header[0] & 1
    back_header, back_image = dram.split_info(bits)
    assert back_header == header and back_image == image
    assert dram.header_target(back_header) == target


def test_bursts_follow_target():
    rng = dram.generator(91)
    image = dram.random_words(rng, dram.IMAGE_WORDS)
    target = dram.make_target(rank=1, bank_group=2, bank=1, row=77, column=0x100)
    writes = dram.bursts(target, image)
    assert len(writes) == 32
    assert writes[0]["column"] == 0x100 and writes[31]["column"] == 0x1F8
    assert writes[3]["beats"][2] & ((1 << 64) - 1) == image[26]
    assert writes[3]["beats"][2] >> 64 == dram.secded_check(image[26])
    assert (writes[5]["rank"], writes[5]["bank_group"], writes[5]["bank"], writes[5]["row"]) == (1, 2, 1, 77)


def test_target_rules():
    assert dram.target_ok(dram.make_target(rank=1, row=65535, column=0x300))
    assert not dram.target_ok(dram.make_target(rank=2))
    assert not dram.target_ok(dram.make_target(row=65536))
    assert not dram.target_ok(dram.make_target(column=1))
    assert not dram.target_ok(dram.make_target() | (1 << 38))
    assert dram.target_ok(dram.make_target(row=100), row_count=101)
    assert not dram.target_ok(dram.make_target(row=100), row_count=100)


def test_ingest_beats():
    llr = np.zeros((qc.COLUMNS, qc.Z), dtype=np.int32)
    llr[0, 1] = -8
    llr[1, 0] = 7
    beats = dram.ingest_beats(llr)
    assert len(beats) == dram.BEATS
    assert beats[0] == 0x8 << 4
    assert beats[10] == 0x7


def test_secded_corrects_single_errors():
    assert len(set(dram.HSIAO)) == 64
    assert dram.HSIAO[55] == 0xE0 and dram.HSIAO[56:] == [0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57]
    rng = dram.generator(71)
    for _ in range(20):
        data = rng.getrandbits(64)
        beat = dram.secded_beat(data)
        assert dram.secded_correct(beat) == (data, "clean")
        for bit in range(72):
            corrected, status = dram.secded_correct(beat ^ (1 << bit))
            assert corrected == data and status in ("corrected", "check bit")
        double = beat ^ (1 << rng.randrange(36)) ^ (1 << (36 + rng.randrange(36)))
        assert dram.secded_correct(double)[1] == "uncorrectable"


# ---------------------------------------------------------------------------
# Schedule check and cases
# ---------------------------------------------------------------------------

def quiet(function, *arguments):
    with contextlib.redirect_stdout(io.StringIO()):
        return function(*arguments)


def test_schedule_check_passes_primary():
    assert quiet(schedule.main, ["--table", "primary"]) == 0


def test_schedule_check_fails_bad_schedule():
    assert quiet(schedule.main, ["--table", "natural"]) == 1


def test_two_pass_schedule_figures():
    result = schedule.simulate(PRIMARY, lanes=80)
    assert result.iteration_cycles[:4] == [1024, 1033, 1033, 1033]
    assert result.swap_cycles == [146] and not result.scoreboard_stalls
    # The stop falls in the second pass's reads of the speculative layer 0
    assert all(places[0] == qc.ROW_DEGREE and 0 < places[1] < qc.ROW_DEGREE for _, places in result.stops)
    assert quiet(schedule.main, ["--lanes", "80"]) == 0
    assert quiet(schedule.main, ["--lanes", "80", "--table", "reuse"]) == 1


def test_hazard_schedule_no_stall_at_80_lanes():
    assert not schedule.simulate(qc.hazard_schedule(CODE), lanes=80).scoreboard_stalls


def test_reuse_schedule_stalls_first_pass():
    reuse = qc.reuse_schedule(CODE)
    assert schedule.adjacent_reuse(reuse)
    result = schedule.simulate(reuse, lanes=80)
    assert sum(result.scoreboard_stalls.values()) > 0
    assert all(reader.part == 0 and writer.part == 0 for writer, reader in result.stall_pairs)
    assert all(schedule.pair_distance(w, r) == 1 for w, r in result.stall_pairs)
    # Layer 0's first pass is still reading when the stop is decided
    assert all(places[0] < qc.ROW_DEGREE and places[1] == 0 for _, places in result.stops)


def test_boundary_code_shifts():
    boundary = qc.boundary_code(CODE)
    assert (boundary.base[:, qc.INFO_COLUMNS:] == CODE.base[:, qc.INFO_COLUMNS:]).all()
    assert ((boundary.base >= 0) == (CODE.base >= 0)).all()
    word = qc.encode(boundary, random_codeword(13)[:qc.INFO_COLUMNS])
    assert qc.is_codeword(boundary, word)
    table = qc.primary_schedule(boundary)
    rotation = [0] * qc.COLUMNS
    relative = {}
    for _ in range(2):
        for layer in table.layers:
            for column, shift in layer:
                d = (shift - rotation[column]) % qc.Z
                relative[d] = relative.get(d, 0) + 1
                rotation[column] = shift
    assert set(qc.BOUNDARY_SHIFTS) <= set(relative)
    assert max(relative, key=relative.get) == 20
    assert any(s >= 140 for layer in table.layers for _, s in layer)


def test_hazard_schedule_stalls():
    result = schedule.simulate(qc.hazard_schedule(CODE))
    assert sum(result.scoreboard_stalls.values()) > 0
    assert all(schedule.pair_distance(w, r) % qc.ROWS == 2 for w, r in result.stall_pairs)


def read_hex(path):
    return [int(v, 16) for v in Path(path).read_text().split()]


def test_case_files_decode():
    for name, lanes in (("converge", 160), ("fail_limit", 160), ("bad_target", 160), ("hazard", 160),
                        ("passes", 80), ("passes", 160), ("reuse", 80)):
        folder = make_cases.CASES / name
        table = qc.schedule_from_words(read_hex(folder / "edge_table.hex"))
        config = read_hex(folder / "config.hex")[0]
        beats = read_hex(folder / "frames.hex")
        images = read_hex(folder / "image.hex")
        targets = read_hex(folder / "target.hex")
        for f, outcome in enumerate(read_hex(folder / "outcome.hex")):
            llr = dram.beats_to_llr(beats[f * dram.BEATS:(f + 1) * dram.BEATS])
            result = decoder.decode(table, llr, config & 0xF, (config >> 8) & 0xF, (config >> 12) & 0xF,
                                    lanes=lanes)
            assert result.iterations == (outcome >> 8) & 0xFF and outcome >> 16 == f
            kind, target, image = make_cases.expected(result)
            assert kind == outcome & 0xFF and target == targets[f]
            assert image == images[f * dram.IMAGE_WORDS:(f + 1) * dram.IMAGE_WORDS]


def test_passes_case_needs_pass_order():
    folder = make_cases.CASES / "passes"
    table = qc.schedule_from_words(read_hex(folder / "edge_table.hex"))
    beats = read_hex(folder / "frames.hex")
    outcomes = read_hex(folder / "outcome.hex")
    assert [(o >> 8) & 0xFF for o in outcomes[:4]] == [2, 3, 4, 12]
    assert [o & 0xFF for o in outcomes].count(make_cases.DECODE_FAILURE) == 1
    assert outcomes[-1] & 0xFF == make_cases.DECODE_FAILURE
    for f, outcome in enumerate(outcomes[:4]):
        assert outcome & 0xFF == make_cases.WRITTEN
        llr = dram.beats_to_llr(beats[f * dram.BEATS:(f + 1) * dram.BEATS])
        broken = decoder.decode(table, llr, lanes=80, order=decoder.FIRST_WRITE_FIRST)
        assert make_cases.differs(decoder.decode(table, llr, lanes=80), broken)


def test_passes_case_reads_minus8_as_minus7():
    folder = make_cases.CASES / "passes"
    table = qc.schedule_from_words(read_hex(folder / "edge_table.hex"))
    beats = read_hex(folder / "frames.hex")
    outcomes = read_hex(folder / "outcome.hex")
    config = make_cases.Config()
    frames = []
    for f in range(5, len(outcomes) - 1):
        llr = dram.beats_to_llr(beats[f * dram.BEATS:(f + 1) * dram.BEATS])
        frames.append((llr, decoder.decode(table, llr)))
    seen = [lane for lane in range(40)
            if any(make_cases.changes(table, llr, config, result, make_cases.load_raw(lane))
                   for llr, result in frames)]
    assert len(seen) >= 28


def test_reuse_case_needs_scoreboard():
    folder = make_cases.CASES / "reuse"
    table = qc.schedule_from_words(read_hex(folder / "edge_table.hex"))
    stale = schedule.stale_reads(table, 12, lanes=80)
    beats = read_hex(folder / "frames.hex")
    exposed = 0
    for f in range(len(read_hex(folder / "outcome.hex"))):
        llr = dram.beats_to_llr(beats[f * dram.BEATS:(f + 1) * dram.BEATS])
        exposed += make_cases.differs(decoder.decode(table, llr, lanes=80),
                                      decoder.decode(table, llr, lanes=80, stale=stale))
    assert exposed >= 2


def test_case_stalls():
    # First and later iteration at 160 lanes, then at 80
    assert read_hex(make_cases.CASES / "workload" / "stalls.hex") == [0, 0, 0, 0]
    assert read_hex(make_cases.CASES / "passes" / "stalls.hex") == [0, 0, 0, 0]
    assert read_hex(make_cases.CASES / "hazard" / "stalls.hex") == [34, 34, 0, 0]
    assert read_hex(make_cases.CASES / "reuse" / "stalls.hex")[2:] == [525, 551]


def test_decode_cycles_of_hazard_runs():
    # DECODE_CYCLES that the RTL counted in the bench's hazard run, with the
    # hazard case at 160 lanes and the reuse case at 80
    for name, lanes, measured in (("hazard", 160, 6771), ("reuse", 80, 11121)):
        folder = make_cases.CASES / name
        table = qc.schedule_from_words(read_hex(folder / "edge_table.hex"))
        first, later = read_hex(folder / "stalls.hex")[(0, 2)[lanes == 80]:][:2]
        plain = schedule.decode_cycles(PRIMARY, 4, lanes)
        assert schedule.decode_cycles(table, 4, lanes) == plain + first + 3 * later
        iterations = [(o >> 8) & 0xFF for o in read_hex(folder / "outcome.hex")]
        assert sum(schedule.decode_cycles(table, k, lanes) for k in iterations) == measured


def test_hazard_case_needs_scoreboard():
    folder = make_cases.CASES / "hazard"
    table = qc.schedule_from_words(read_hex(folder / "edge_table.hex"))
    stale = schedule.stale_reads(table, 12)
    assert stale
    beats = read_hex(folder / "frames.hex")
    for f, outcome in enumerate(read_hex(folder / "outcome.hex")):
        llr = dram.beats_to_llr(beats[f * dram.BEATS:(f + 1) * dram.BEATS])
        unguarded = decoder.decode(table, llr, stale=stale)
        assert unguarded.iterations != (outcome >> 8) & 0xFF or \
            make_cases.expected(unguarded)[2] != make_cases.expected(decoder.decode(table, llr))[2]


def test_cases_rebuild_exactly():
    with tempfile.TemporaryDirectory() as folder:
        out = Path(folder) / "cases"
        quiet(make_cases.main, ["--out", str(out)])
        comparison = filecmp.dircmp(out, make_cases.CASES)
        pending = [comparison]
        while pending:
            current = pending.pop()
            assert not current.left_only and not current.right_only
            _, mismatch, errors = filecmp.cmpfiles(current.left, current.right,
                                                   current.common_files, shallow=False)
            assert not mismatch and not errors, mismatch
            pending.extend(current.subdirs.values())


def main():
    tests = [(name, f) for name, f in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAIL {name}: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
