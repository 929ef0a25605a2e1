# ------------------------------------------------------------
# test_correction_port.py: correction buffer under back-pressure
# ------------------------------------------------------------

import os
import shutil

import pytest

from model.correction_port import CorrectionPort
from model.generate_cases import CASES_DIR, CORR_HOLD_WORDS
from model.oneseg_model import check_case, read_hex, read_ready, run_streams
from model.tables import CORRECTION_DELAY

WORDS = ("A", "B", "C", "D")


def play(changes, words=WORDS):
    port = CorrectionPort(changes)
    for word in words:
        port.burst(word)
    return port


def test_a_ready_port_delivers_every_word():
    port = play(())
    assert port.delivered == list(WORDS)
    assert port.losses == [] and port.meetings == []


def test_three_words_against_a_held_port_deliver_the_first_and_third():
    port = play([(0, 1, 1), (1, 4, 1)])
    assert port.delivered == ["A", "C", "D"]
    assert port.losses == [3]
    assert port.stalls == [3]


def test_the_port_word_stays_and_the_spare_takes_the_newest():
    port = play([(0, 1, 1), (1, 5, 1)], WORDS + ("E",))
    assert port.delivered == ["A", "D", "E"]
    assert port.losses == [3, 4]


def test_pop_and_push_in_one_edge_lose_nothing():
    port = play([(0, 1, 1), (1, 3, CORRECTION_DELAY)])
    assert port.delivered == list(WORDS)
    assert port.meetings == [3] and port.losses == []


def test_a_release_one_edge_early_loses_nothing():
    port = play([(0, 1, 1), (1, 3, CORRECTION_DELAY - 1)])
    assert port.delivered == list(WORDS)
    assert port.meetings == [] and port.losses == []


def test_a_release_one_edge_late_loses_the_spare():
    port = play([(0, 1, 1), (1, 3, CORRECTION_DELAY + 1)])
    assert port.delivered == ["A", "C", "D"]
    assert port.losses == [3]


def test_bursts_without_a_word_count():
    port = play([(0, 2, 1), (1, 5, 1)], (None, "A", "B", None, "C"))
    assert port.delivered == ["A", "B", "C"]
    assert port.losses == []


@pytest.mark.parametrize("changes", [
    [(0, 2, 1), (1, 1, 5)],
    [(0, 1, 5), (1, 1, 5)],
    [(2, 1, 1)],
    [(0, 0, 1)],
    [(0, 1, 0)],
    [(0, 1, 128)],
])
def test_bad_ready_changes_are_refused(changes):
    with pytest.raises(ValueError):
        CorrectionPort(changes)


def replay_corr_hold(folder):
    return run_streams(read_hex(os.path.join(folder, "fft_in.hex")),
                       read_hex(os.path.join(folder, "sample_in.hex")),
                       read_ready(folder))[0]


def test_corr_hold_holds_the_port_and_meets_a_push():
    folder = os.path.join(CASES_DIR, "corr_hold")
    model = replay_corr_hold(folder)
    port = model.port
    assert max(port.stalls) >= CORR_HOLD_WORDS
    assert port.meetings and port.losses
    assert port.losses == read_hex(os.path.join(folder, "lost_out.hex"))
    assert len(port.delivered) == len(model.corrections) - len(port.losses)
    assert (read_hex(os.path.join(folder, "counts.hex"))[5] >> 8) & 4 == 4


def test_only_corr_hold_has_ready_changes():
    for entry in sorted(os.listdir(CASES_DIR)):
        folder = os.path.join(CASES_DIR, entry)
        if os.path.isdir(folder):
            assert bool(read_ready(folder)) == (entry == "corr_hold"), entry


def test_replay_detects_a_release_one_edge_late(tmp_path):
    source = os.path.join(CASES_DIR, "corr_hold")
    folder = tmp_path / "corr_hold"
    shutil.copytree(source, folder)
    lines = (folder / "ready_in.hex").read_text().splitlines()
    meeting = next(i for i, line in enumerate(lines)
                   if line[0] == "1" and int(line[4:], 16) == CORRECTION_DELAY)
    lines[meeting] = "%08x" % (int(lines[meeting], 16) + 1)
    (folder / "ready_in.hex").write_text("\n".join(lines) + "\n")
    assert check_case(str(folder)) == ["corr_out.hex", "counts.hex", "lost_out.hex"]
