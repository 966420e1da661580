import unittest

import ipp_model as m
from support import plain_cells, run_delineator, words_of


class DelineationTest(unittest.TestCase):

    def test_hunt_presync_sync(self):
        cells = m.scramble_cells(plain_cells(10))
        delineator = m.Delineator()
        states = []
        passed = []
        stream = b"".join(cells) + bytes(2)
        for index, word in enumerate(words_of(stream)):
            more, _ = delineator.push_word(word)
            passed += more
            if (index + 1) * 4 >= 5:
                states.append(delineator.state)
        self.assertEqual(states[0], m.PRESYNC)
        # the sixth confirmation is the header of cell 6 at byte 6 * 53 + 4
        sync_word = (6 * 53 + 4) // 4
        self.assertEqual(states[sync_word - 2], m.PRESYNC)
        self.assertEqual(states[sync_word - 1], m.SYNC)
        self.assertEqual(passed, [m.cell_words(c) for c in plain_cells(10)[7:]])

    def test_every_byte_offset(self):
        cells = plain_cells(12, vpi=0x0F0, vci=0x0F0F)
        for offset in range(9):
            data = bytes([0xC3] * offset) + b"".join(m.scramble_cells(cells))
            _, passed, _ = run_delineator(data)
            self.assertEqual(passed, [m.cell_words(c) for c in cells[7:]], offset)

    def test_presync_error_returns_to_hunt(self):
        cells = plain_cells(20)
        cells[3] = m.flip_bit(cells[3][:5], 12) + cells[3][5:]
        _, passed, events = run_delineator(b"".join(m.scramble_cells(cells)))
        # hunting finds cell 4, so cell 11 is the first in SYNC
        self.assertEqual(passed, [m.cell_words(c) for c in cells[11:]])
        self.assertEqual(events.count("sync_loss"), 0)

    def test_alpha_errors_lose_delineation(self):
        cells = plain_cells(30)
        for index in range(8, 14):
            cells[index] = m.flip_bit(m.flip_bit(cells[index][:5], 0), 9) + cells[index][5:]
        delineator, passed, events = run_delineator(b"".join(m.scramble_cells(cells[:14])))
        self.assertEqual(delineator.state, m.SYNC)
        self.assertEqual(events.count("discard"), 6)

        for index in range(14, 15):
            cells[index] = m.flip_bit(m.flip_bit(cells[index][:5], 0), 9) + cells[index][5:]
        delineator, passed, events = run_delineator(b"".join(m.scramble_cells(cells[:16])))
        self.assertEqual(events.count("sync_loss"), 1)
        self.assertEqual(events.count("discard"), 7)
        self.assertNotEqual(delineator.state, m.SYNC)

    def test_six_errors_then_good_cell_keeps_sync(self):
        cells = plain_cells(16)
        for index in range(8, 14):
            cells[index] = m.flip_bit(m.flip_bit(cells[index][:5], 0), 9) + cells[index][5:]
        _, passed, events = run_delineator(b"".join(m.scramble_cells(cells)))
        self.assertEqual(events.count("sync_loss"), 0)
        self.assertEqual(passed, [m.cell_words(cells[i]) for i in (7, 14, 15)])

    def test_idle_and_unassigned_discarded(self):
        cells = plain_cells(8)
        cells.append(m.idle_cell())
        cells.append(m.make_cell(0, 0, pt=0, clp=0))
        cells.append(m.make_cell(0, 5))
        cells.append(m.make_cell(5, 0))
        _, passed, events = run_delineator(b"".join(m.scramble_cells(cells)))
        self.assertEqual(events.count("idle"), 2)
        self.assertEqual([c[0] for c in passed], [m.cell_words(cells[i])[0] for i in (7, 10, 11)])

    def test_lowest_offset_wins_in_a_word(self):
        # candidates at bytes 2 and 3 both have a correct HEC in word 1
        header = m.make_cell(0x321, 0x0BAD)[:5]
        extra = bytes([m.hec(header[1:5])])
        data = bytes([0x01, 0x02]) + header + extra
        delineator, _, _ = run_delineator(data)
        self.assertEqual(delineator.state, m.PRESYNC)
        self.assertEqual(delineator.position, 2)

    def test_hunt_resumes_at_word_of_failed_hec(self):
        # PRESYNC at byte 0 fails on the HEC at byte 57 (word 14). A correct
        # candidate at byte 55 lies in that word and is skipped; the one at 56 is taken.
        data = bytearray(m.make_cell(1, 2) + bytes(67))
        data[53:57] = m.header_bytes(2, 3)
        data[57] = m.hec(data[53:57]) ^ 0x81
        data[58] = 0x42
        data[59] = m.hec(data[55:59])
        data[60] = m.hec(data[56:60])
        delineator = m.Delineator()
        words = words_of(bytes(data))
        for word in words[:14]:
            delineator.push_word(word)
        self.assertEqual((delineator.state, delineator.position), (m.PRESYNC, 53))
        delineator.push_word(words[14])
        self.assertEqual(delineator.state, m.HUNT)
        delineator.push_word(words[15])
        self.assertEqual((delineator.state, delineator.position), (m.PRESYNC, 56))

    def test_alignment_error_leaves_delineation(self):
        cells = m.scramble_cells(plain_cells(12))
        cycles = m.lane_streams(cells, mark_period=16)
        model = m.IppModel()
        for cycle in cycles[:100]:
            model.line_clock(*cycle)
        self.assertEqual(model.line.delineator.state, m.SYNC)
        model.line_clock(cycles[100].data, cycles[100].valid, 0x1)
        self.assertEqual(model.core.counters["CNT_ALIGN_ERR"], 1)
        self.assertFalse(model.line.aligner.aligned)
        self.assertEqual(model.line.delineator.state, m.SYNC)


if __name__ == "__main__":
    unittest.main()
