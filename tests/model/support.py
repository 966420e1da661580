"""Stimulus shared by the model tests."""

import random

import ipp_model as m


def payload(seed):
    rng = random.Random(seed)
    return bytes(rng.randrange(256) for _ in range(m.PAYLOAD_BYTES))


def words_of(data):
    return [int.from_bytes(data[i:i + 4], "big") for i in range(0, len(data), 4)]


def run_delineator(data, delineator=None):
    """Feed a byte stream (padded to whole words) and collect cells and events."""
    if delineator is None:
        delineator = m.Delineator()
    data = bytes(data) + bytes(-len(data) % 4)
    cells = []
    events = []
    for word in words_of(data):
        more_cells, more_events = delineator.push_word(word)
        cells += more_cells
        events += more_events
    return delineator, cells, events


def plain_cells(count, vpi=1, vci=100, seed=0):
    return [m.make_cell(vpi, vci, payload(seed + i)) for i in range(count)]


def unicast_cell(vpi, vci, seed=0, pt=0, clp=0):
    """13 words as the core takes them from the FIFO."""
    return m.cell_words(m.make_cell(vpi, vci, payload(seed), pt, clp))


def connected_model(connections=(), recycle_depth=32):
    """A model with unicast connections (vpi, vci, out_vpi, out_vci, tag)."""
    model = m.IppModel(recycle_depth)
    for vpi, vci, out_vpi, out_vci, tag in connections:
        model.add_connection(vpi, vci, out_vpi, out_vci, tag)
    return model


def tag(cls, port):
    return (cls << 4) | port
