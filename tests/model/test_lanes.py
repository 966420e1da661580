import unittest

import ipp_model as m
from support import payload


def stream_words(data):
    data = bytes(data) + bytes(-len(data) % 4)
    return [int.from_bytes(data[i:i + 4], "big") for i in range(0, len(data), 4)]


def align(cycles):
    aligner = m.LaneAligner()
    words = []
    errors = 0
    for cycle in cycles:
        word, error = aligner.clock(*cycle)
        errors += error
        if word is not None:
            words.append(word)
    return aligner, words, errors


class LaneTest(unittest.TestCase):

    data = b"".join(payload(seed) for seed in range(8))

    def test_lane_zero_on_low_bits_and_first_in_word(self):
        cycles = m.lane_streams([bytes([0x11, 0x22, 0x33, 0x44])])
        self.assertEqual(cycles[0], (0x44332211, 0xF, 0xF))
        _, words, _ = align(cycles)
        self.assertEqual(words, [0x11223344])

    def test_skew_up_to_six_is_absorbed(self):
        expected = stream_words(self.data)[2:]
        for skew in [(0, 3, 6, 1), (6, 0, 0, 0), (0, 0, 0, 6), (6, 6, 6, 6), (2, 5, 0, 4)]:
            cycles = m.lane_streams([self.data], skew=skew, mark_first=2, mark_period=16, lead=3)
            aligner, words, errors = align(cycles)
            self.assertEqual(errors, 0, skew)
            self.assertTrue(aligner.aligned)
            self.assertEqual(words, expected, skew)

    def test_gaps_in_lane_valid(self):
        cycles = m.lane_streams([self.data], skew=(1, 0, 4, 2), gaps=range(10, 90, 7))
        _, words, errors = align(cycles)
        self.assertEqual(errors, 0)
        self.assertEqual(words, stream_words(self.data))

    def test_skew_of_eight_never_aligns(self):
        cycles = m.lane_streams([self.data], skew=(0, 8, 0, 0), mark_period=16)
        aligner, words, errors = align(cycles)
        self.assertEqual(words, [])
        self.assertGreaterEqual(errors, 1)
        self.assertFalse(aligner.aligned)

    def test_marker_disagreement_restarts_alignment(self):
        # lane 2 loses its marker on word 16: words 16 to 31 are lost and
        # alignment comes back on the marker of word 32
        cycles = m.lane_streams([self.data], skew=(0, 2, 5, 1), mark_period=16)
        for time in range(len(cycles)):
            if time - 5 == 16:
                cycles[time] = cycles[time]._replace(mark=cycles[time].mark & ~0x4)
        aligner, words, errors = align(cycles)
        expected = stream_words(self.data)
        self.assertEqual(errors, 1)
        self.assertEqual(words, expected[:16] + expected[32:])

    def test_full_rate_is_thirteen_and_a_quarter_clocks_per_cell(self):
        cells = m.scramble_cells([m.make_cell(1, 2, payload(i)) for i in range(400)])
        cycles = m.lane_streams(cells)
        model = m.IppModel()
        model.add_connection(1, 2, 3, 4, 0)
        passed = []
        for time, cycle in enumerate(cycles):
            if model.line_clock(*cycle):
                passed.append(time)
        per_cell = (passed[-1] - passed[0]) / (len(passed) - 1)
        self.assertEqual(len(passed), 393)
        self.assertAlmostEqual(per_cell, 13.25, places=2)


if __name__ == "__main__":
    unittest.main()
