"""Tests of the GWD reference model."""

import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gwd_model as model  # noqa: E402
from gwd_model import FAN, LIST, STRIP, Distributor, Word, config_word, group_word  # noqa: E402

HERE = Path(__file__).resolve().parent


def draw(indices, topology=LIST, vertex_limit=32, prim_limit=32, tag=0, end_with_empty=False):
    words = [config_word(topology, vertex_limit, prim_limit, 0xFF, tag)]
    groups = [indices[start:start + 4] for start in range(0, len(indices), 4)]
    for number, group in enumerate(groups):
        words.append(group_word(group, not end_with_empty and number == len(groups) - 1))
    if end_with_empty or not groups:
        words.append(group_word([], True))
    return words


def way_indices(distributor, tag_set):
    return [entry and entry.index for entry in distributor.tags[tag_set]]


def prims(words):
    return [(w.vertices, w.prim_num, w.no_prim, w.draw_end) for w in model.expected_stream(words)]


# input words

def test_word_round_trip():
    word = group_word([7, 8, 9], last=True)
    assert model.parse_words([model.format_word(word)]) == [word]


def test_lanes_stop_at_first_cleared_keep_bit():
    word = Word(False, False, 0b1011, (4 << 96) | (3 << 64) | (2 << 32) | 1)
    assert word.lanes() == [1, 2]


def test_bad_line_is_refused():
    with pytest.raises(ValueError):
        model.parse_words(["0 1 f"])
    with pytest.raises(ValueError):
        model.parse_words(["2 0 f 0"])


def test_configuration_fields():
    config = model.Config()
    config.apply(3 | 0 << 8 | 40 << 16 | 0 << 24 | 0x5A << 32)
    assert (config.topology, config.vertex_limit, config.prim_limit) == (LIST, 32, 32)
    assert (config.core_mask, config.draw_tag) == (0xFF, 0x5A)
    config.apply(2 | 7 << 8 | 3 << 16 | 0x0F << 24)
    assert (config.topology, config.vertex_limit, config.prim_limit, config.core_mask) == (FAN, 7, 3, 0x0F)


# topologies

def test_list_drops_leftover_indices():
    assert prims(draw([0, 1, 2, 3, 4, 5, 6])) == [
        ((0, 1, 2), 0, False, False),
        ((3, 4, 5), 1, False, True),
    ]


def test_strip_keeps_winding():
    assert [p[0] for p in prims(draw([0, 1, 2, 3, 4], STRIP))] == [(0, 1, 2), (2, 1, 3), (2, 3, 4)]


def test_fan_uses_the_centre_across_groups():
    words = draw(list(range(10, 21)), FAN)
    assert [p[0] for p in prims(words)] == [(10, k - 1, k) for k in range(12, 21)]
    distributor = Distributor()
    distributor.feed(words)
    assert [group.lookups for group in distributor.groups] == [4, 4, 4, 2]


def test_draw_tag_and_prim_numbers_restart_each_draw():
    words = draw([0, 1, 2, 3, 4, 5], tag=3) + draw([6, 7, 8], tag=4)
    stream = model.expected_stream(words)
    assert [(w.prim_num, w.draw_tag, w.draw_end) for w in stream] == [(0, 3, False), (1, 3, True), (0, 4, True)]


# draw ends

def test_empty_draw_sends_no_prim_word():
    assert prims(draw([])) == [((0, 0, 0), 0, True, True)]


def test_short_draw_sends_no_prim_word():
    assert prims(draw([1, 2])) == [((0, 0, 0), 0, True, True)]


def test_last_batch_without_primitive():
    # 32 copies of one triangle fill the primitive limit, index 96 opens a new batch
    stream = prims(draw([0, 1, 2] * 32 + [3]))
    assert len(stream) == 33
    assert stream[31] == ((0, 1, 2), 31, False, False)
    assert stream[32] == ((0, 0, 0), 0, True, True)


def test_limit_reached_on_last_index_carries_the_end():
    stream = prims(draw([0, 1, 2] * 32))
    assert stream[-1] == ((0, 1, 2), 31, False, True)
    assert len(stream) == 32


def test_empty_last_group_after_a_full_batch():
    stream = prims(draw([0, 1, 2] * 32, end_with_empty=True))
    assert stream[-1] == ((0, 1, 2), 31, False, True)
    assert len(stream) == 32


def test_configuration_packet_after_a_full_batch():
    words = [config_word(LIST)] + [group_word([0, 1, 2, 0]), group_word([1, 2, 0, 1]),
                                   group_word([2, 0, 1, 2])] * 8 + [config_word(LIST)]
    stream = prims(words)
    assert stream[-1] == ((0, 1, 2), 31, False, True)
    assert len(stream) == 32


def test_empty_last_group_after_a_cut_batch_without_primitive():
    # index 3 fills its own batch at vertex limit 1 and completes nothing
    stream = prims(draw([0, 1, 2, 3], vertex_limit=1, end_with_empty=True))
    assert stream == [((0, 1, 2), 0, False, False), ((0, 0, 0), 0, True, True)]


def test_next_draw_serial_after_a_cut_at_the_end():
    distributor = Distributor()
    distributor.feed(draw([0, 1, 2] * 32, end_with_empty=True) + draw([3, 4, 5]))
    assert [(batch.serial, batch.eod) for batch in distributor.batches] == [(0, True), (8, True)]


def test_configuration_packet_ends_open_draw():
    words = [config_word(LIST), group_word([0, 1, 2, 3]), config_word(STRIP)]
    words += [group_word([5, 6, 7], True)]
    stream = prims(words)
    assert stream == [((0, 1, 2), 0, False, True), ((5, 6, 7), 0, False, True)]


def test_vertex_limit_cuts():
    # each index its own batch, the primitive falls in the third
    assert prims(draw([0, 1, 2], vertex_limit=1)) == [((0, 1, 2), 0, False, True)]
    assert prims(draw([0, 1, 2, 3], vertex_limit=1))[-1] == ((0, 0, 0), 0, True, True)


# reuse

def test_hits_within_a_draw_and_not_across():
    distributor = Distributor()
    distributor.feed(draw([0, 1, 2, 2, 1, 3]) + draw([0, 1, 2]))
    assert [group.new for group in distributor.groups] == [3, 1, 3]


def test_repeat_past_a_cut_allocates_again():
    # strip at primitive limit 1: every lane from the third ends a batch
    distributor = Distributor(reuse_batches=2)
    distributor.feed(draw([5, 6, 7, 7, 7, 7, 7], STRIP, prim_limit=1))
    batches_of_seven = {prim.batches[2] for batch in distributor.batches for prim in batch.prims}
    assert len(batches_of_seven) > 1


def test_second_allocation_of_a_step_takes_the_other_way():
    # Set 1 holds 1 (older, way 0) and 129 (way 1). Group (500, 257) allocates
    # 500 into empty set 116 way 0, so 257 must take way 1 and evict 129.
    words = [config_word(LIST, vertex_limit=2)]
    words += [group_word(lanes) for lanes in ([1, 300], [129, 301], [500, 257], [129])]
    news = {}
    for rule in ("ports", "oldest"):
        distributor = Distributor(way_rule=rule)
        distributor.feed(words)
        news[rule] = [group.new for group in distributor.groups]
        assert way_indices(distributor, 116) == [500, None]
    assert news == {"ports": [2, 2, 2, 1], "oldest": [2, 2, 2, 0]}


def test_later_step_takes_the_other_way_from_the_last_allocation_to_its_set():
    tables = {}
    for rule in model.WAY_RULES:
        distributor = Distributor(way_rule=rule)
        distributor.feed([config_word(LIST), group_word([5, 133, 261, 389])])
        tables[rule] = way_indices(distributor, 5)
    assert tables == {"ports": [261, 389], "oldest": [389, 133], "order": [261, 389]}


def test_unknown_way_rule_is_refused():
    with pytest.raises(ValueError):
        Distributor(way_rule="newest")


def test_open_batch_is_not_released():
    distributor = Distributor()
    distributor.feed([config_word(LIST), group_word([0, 1, 2, 3])])
    assert distributor.tile_words() == []


# checking a stream

def test_wrong_stream_is_reported(tmp_path):
    words = draw([0, 1, 2, 3, 4, 5])
    expected = model.expected_stream(words)
    wrong = list(expected)
    wrong[1] = model.TileWord((3, 5, 4), 1, 0, False, True)
    assert model.compare(expected, wrong)
    assert model.compare(expected, expected[:1])
    assert not model.compare(expected, expected)

    index_file = tmp_path / "words.txt"
    index_file.write_text("\n".join(model.format_word(w) for w in words) + "\n")
    seen_file = tmp_path / "seen.txt"
    seen_file.write_text("\n".join(w.text() for w in wrong) + "\n")
    result = subprocess.run([sys.executable, str(HERE / "gwd_model.py"), "check", str(index_file),
                             str(seen_file)], capture_output=True, text=True)
    assert result.returncode == 1
    assert "MISMATCH: word 1" in result.stdout

    seen_file.write_text("\n".join(w.text() for w in expected) + "\n")
    result = subprocess.run([sys.executable, str(HERE / "gwd_model.py"), "check", str(index_file),
                             str(seen_file)], capture_output=True, text=True)
    assert result.returncode == 0


def test_stream_command(tmp_path):
    index_file = tmp_path / "words.txt"
    index_file.write_text("# one triangle\n" + "\n".join(model.format_word(w) for w in draw([4, 5, 6])) + "\n")
    result = subprocess.run([sys.executable, str(HERE / "gwd_model.py"), "stream", str(index_file)],
                            capture_output=True, text=True, check=True)
    assert result.stdout.split("\n")[0] == "00000004 00000005 00000006 0000 00 0 1"


# throughput estimate

def test_grid_within_reuse_distance_runs_at_full_rate():
    result = model.estimate(model.grid_mesh(16, 32))
    assert result.new_per_prim < 0.6
    assert result.rate > 0.95


def test_long_rows_are_held_by_staging():
    result = model.estimate(model.grid_mesh(8, 200))
    assert 0.98 < result.new_per_prim < 1.05
    assert 0.9 < result.rate <= 1.0


def test_rows_of_128_quads_thrash_the_tag_sets():
    plan = model.estimate(model.grid_mesh(8, 128), way_rule="order")
    oldest = model.estimate(model.grid_mesh(8, 128), way_rule="oldest")
    ports = model.estimate(model.grid_mesh(8, 128))
    assert plan.rate < 0.7
    assert oldest.rate > 0.9
    assert ports.rate > 0.9


def test_write_ports_keep_the_reuse_of_rows_of_256_quads():
    counts = {}
    for rule in ("ports", "oldest"):
        distributor = Distributor(way_rule=rule)
        distributor.feed(model.grid_mesh(24, 256))
        counts[rule] = sum(group.new for group in distributor.groups)
    assert counts == {"ports": 12336, "oldest": 12336}


def test_small_window_limits_a_long_round_trip():
    assert model.estimate(model.grid_mesh(8, 64), round_trip=400, window=16).rate < 0.6
    assert model.estimate(model.grid_mesh(8, 64), round_trip=400, window=64).rate > 0.9
