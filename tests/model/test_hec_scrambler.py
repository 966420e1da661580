import itertools
import unittest

import ipp_model as m
from support import payload, plain_cells, run_delineator


class HecTest(unittest.TestCase):

    def test_known_headers(self):
        # ITU idle cell header 00 00 00 01 carries HEC 0x52, an all-zero header 0x55
        self.assertEqual(m.hec(bytes([0, 0, 0, 1])), 0x52)
        self.assertEqual(m.hec(bytes(4)), 0x55)
        self.assertEqual(m.crc8(bytes([0x80])), 0x89)

    def test_every_single_bit_error_is_corrected(self):
        header = m.make_cell(0x123, 0x4567, pt=2, clp=1)[:5]
        for position in range(40):
            damaged = m.flip_bit(header, position)
            result, fixed = m.check_header(damaged, correct=True)
            self.assertEqual(result, "corrected", position)
            self.assertEqual(fixed, header, position)

    def test_single_bit_error_in_detection_mode_is_bad(self):
        header = m.make_cell(7, 9)[:5]
        for position in range(40):
            result, _ = m.check_header(m.flip_bit(header, position), correct=False)
            self.assertEqual(result, "bad")

    def test_no_two_bit_error_is_corrected(self):
        header = m.make_cell(0x0AB, 0xCDEF)[:5]
        for first, second in itertools.combinations(range(40), 2):
            damaged = m.flip_bit(m.flip_bit(header, first), second)
            result, _ = m.check_header(damaged, correct=True)
            self.assertEqual(result, "bad", (first, second))

    def test_single_bit_error_in_sync_at_each_position(self):
        good = plain_cells(9, vpi=3, vci=33)
        for position in range(40):
            cells = list(good)
            cells[8] = m.flip_bit(cells[8][:5], position) + cells[8][5:]
            _, passed, events = run_delineator(b"".join(m.scramble_cells(cells)))
            self.assertEqual(events.count("corrected"), 1, position)
            self.assertEqual(len(passed), 2, position)
            self.assertEqual(passed[1], m.cell_words(good[8]), position)

    def test_two_bit_error_in_sync_is_discarded(self):
        cells = plain_cells(10, vpi=3, vci=33)
        cells[8] = m.flip_bit(m.flip_bit(cells[8][:5], 0), 39) + cells[8][5:]
        _, passed, events = run_delineator(b"".join(cells))
        self.assertEqual(events.count("discard"), 1)
        self.assertEqual(events.count("corrected"), 0)
        self.assertEqual([c[0] for c in passed], [m.cell_words(cells[i])[0] for i in (7, 9)])

    def test_detection_mode_after_an_error(self):
        # corrected, then discarded (detection mode), then good, then corrected again
        cells = plain_cells(12, vpi=5, vci=55)
        for index in (8, 9, 11):
            cells[index] = m.flip_bit(cells[index][:5], 17) + cells[index][5:]
        _, passed, events = run_delineator(b"".join(cells))
        self.assertEqual([e for e in events if e in ("corrected", "discard")],
                         ["corrected", "discard", "corrected"])
        self.assertEqual(len(passed), 4)

    def test_multi_bit_error_switches_to_detection_mode(self):
        cells = plain_cells(11, vpi=5, vci=55)
        cells[8] = m.flip_bit(m.flip_bit(cells[8][:5], 1), 2) + cells[8][5:]
        cells[9] = m.flip_bit(cells[9][:5], 30) + cells[9][5:]
        _, _, events = run_delineator(b"".join(cells))
        self.assertEqual([e for e in events if e in ("corrected", "discard")],
                         ["discard", "discard"])


class ScramblerTest(unittest.TestCase):

    def test_descrambler_adds_the_bit_43_back(self):
        # a single 1 on the line comes out of the descrambler at n and n + 43
        descrambler = m.Scrambler(descramble=True)
        line = bytes([0x80]) + bytes(7)
        out = descrambler.run(line)
        bits = "".join(format(b, "08b") for b in out)
        self.assertEqual([i for i, bit in enumerate(bits) if bit == "1"], [0, 43])

    def test_scrambler_feeds_back_its_output(self):
        scrambler = m.Scrambler()
        out = scrambler.run(bytes([0x80]) + bytes(10))
        bits = "".join(format(b, "08b") for b in out)
        self.assertEqual([i for i, bit in enumerate(bits) if bit == "1"], [0, 43, 86])

    def test_round_trip_across_cells(self):
        cells = plain_cells(4)
        sent = m.scramble_cells(cells)
        self.assertNotEqual(sent[1][5:], cells[1][5:])
        self.assertEqual([c[:5] for c in sent], [c[:5] for c in cells])
        descrambler = m.Scrambler(descramble=True)
        back = [descrambler.run(c[5:]) for c in sent]
        self.assertEqual(back, [c[5:] for c in cells])

    def test_self_synchronizing(self):
        data = payload(3) * 2
        line = m.Scrambler(history=0x5A5A5A5A5A5).run(data)
        out = m.Scrambler(descramble=True, history=0x123456789).run(line)
        self.assertNotEqual(out[:6], data[:6])
        self.assertEqual(out[6:], data[6:])

    def test_descrambled_in_sync_across_discarded_cells(self):
        # an idle cell and a cell with a bad HEC sit between good ones, and the
        # payload after them still descrambles because the chain runs over them
        cells = plain_cells(12, vpi=9, vci=99)
        cells[8] = m.idle_cell()
        cells[9] = m.flip_bit(m.flip_bit(cells[9][:5], 3), 4) + cells[9][5:]
        _, passed, events = run_delineator(b"".join(m.scramble_cells(cells)))
        self.assertIn("idle", events)
        self.assertIn("discard", events)
        self.assertEqual(passed, [m.cell_words(cells[i]) for i in (7, 10, 11)])


if __name__ == "__main__":
    unittest.main()
