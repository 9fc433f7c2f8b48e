from . import ingest, lane, sequencer
from . import settings as settings_format
from .correlator import PhaseCorrelator
from .spectrum import SpectrumEngine, process_frame

TILE_WORDS = 256
TILE_CELLS = 1024


def cells_to_words(cells):
    # cell index cy * 32 + cx, word cy * 8 + (cx >> 2)
    words = [0] * TILE_WORDS
    for index, cell in enumerate(cells):
        cy, cx = index >> 5, index & 31
        words[cy * 8 + (cx >> 2)] |= (cell & 0xFFFF) << (16 * (cx & 3))
    return words


def words_to_cells(words):
    return [(words[(index >> 5) * 8 + ((index & 31) >> 2)] >> (16 * (index & 3))) & 0xFFFF
            for index in range(TILE_CELLS)]


def pose_word(pose):
    heading, pos_x, pos_y = pose
    return ((pos_y & 0xFFFFFF) << 40) | ((pos_x & 0xFFFFFF) << 16) | (heading & 0xFFFF)


def frame_from_beats(beats):
    frame = [[0] * ingest.RANGE_BINS for _ in range(ingest.BEAMS)]
    for k, data in enumerate(beats):
        r = k >> 4
        for i in range(8):
            frame[8 * (k & 15) + i][r] = (data >> (8 * i)) & 0xFF
    return frame


def frame_beats(frame):
    """(data, user, last) beats of a good frame given as frame[b][r]."""
    data = ingest.frame_to_beats(frame)
    return [(word, k == 0, k == ingest.FRAME_BEATS - 1) for k, word in enumerate(data)]


class Engine:
    """Core state that survives from frame to frame, and the map behind the DMA.

    The map holds tiles as 256 words, keyed by tile index {ty, tx}.
    """

    def __init__(self, tiles=None):
        self.words = {index: cells_to_words(cells) for index, cells in (tiles or {}).items()}
        self.correlator = PhaseCorrelator()
        self.reset()

    def reset(self):
        # core reset: no reference, counters cleared, the map is untouched
        self.spectrum = SpectrumEngine()
        self.correlator.reset()
        self.completed = 0
        self.dropped = 0
        self.writebacks = 0

    def tiles(self):
        return {index: words_to_cells(words) for index, words in self.words.items()}

    def tile_words(self, index):
        return list(self.words.get(index, [0] * TILE_WORDS))

    def offer(self, stream):
        """Run the acceptance rules and every good frame of one stream.

        stream: list of (beats, settings) in the order offered, beats being
        (data, user, last) tuples and settings the pending set (dict or word)
        when the frame's first beat arrives. Returns one result per item.
        """
        beats = []
        owner = []
        for item, (item_beats, _) in enumerate(stream):
            beats.extend(item_beats)
            owner.extend([item] * len(item_beats))

        results = [{"accepted": False, "pose": None, "requests": [], "peak": None}
                   for _ in stream]
        events = ingest.ingest(beats)
        starts = [position for position, (_, user, _) in enumerate(beats) if user]

        start = 0
        for event in events:
            if event[0] == "start":
                current = owner[starts[start]]
                start += 1
            elif event[0] in ("abort", "drop"):
                self.dropped += 1
                if event[0] == "drop":
                    start += 1
            elif event[0] == "done":
                self.completed += 1
                settings = stream[current][1]
                if isinstance(settings, int):
                    settings = settings_format.unpack(settings)
                results[current].update(self.frame(frame_from_beats(event[1]), settings))
                results[current]["accepted"] = True
        return results

    def frame(self, frame, settings):
        """One good frame, frame[b][r], with its active settings."""
        correlator = self.correlator
        correlator.start_frame(settings)
        has_reference = correlator.frame_reference

        def choose_row(stream):
            for re, _, u, v, neighbor in stream:
                if not neighbor:
                    correlator.peak_sample(u, v, re)
            return correlator.peak_v

        stream = process_frame(self.spectrum, ingest.window(frame),
                               correlator.forward_bin, has_reference, choose_row)
        peak = None
        if has_reference:
            rows = {}
            for re, _, u, v, neighbor in stream:
                if neighbor:
                    rows.setdefault(v, [0] * 64)[u] = re
            correlator.neighbor_pass(rows)
            peak = (correlator.peak_u, correlator.peak_v) + correlator.offsets
        pose = correlator.pose_update()
        heading, pos_x, pos_y = pose

        tiles = sequencer.tile_list(pos_x, pos_y, heading, settings)
        requests = [sequencer.tile_index(tile_x, tile_y) for tile_x, tile_y in tiles]
        lane_settings = dict(settings, heading=heading, pos_x=pos_x, pos_y=pos_y)
        for (tile_x, tile_y), index in zip(tiles, requests):
            words = self.tile_words(index)
            for row in range(32):
                words[8 * row:8 * row + 8] = lane.warp_row(frame, words[8 * row:8 * row + 8],
                                                           tile_x, tile_y, row, lane_settings)
            self.words[index] = words
        self.writebacks += len(requests)
        return {"pose": pose, "requests": requests, "peak": peak}

    def status(self):
        return ((self.writebacks & 0xFFFF) << 32) | ((self.dropped & 0xFFFF) << 16) | (self.completed & 0xFFFF)


def run(settings, frames, tiles):
    """Frames offered after a core reset, with one set for all or one per frame.

    frames are beat lists or good frames as frame[b][r]; tiles maps a tile index
    to 1024 cells. Returns (one result per frame, final tiles).
    """
    if not isinstance(settings, list):
        settings = [settings] * len(frames)
    stream = []
    for frame, active in zip(frames, settings):
        beats = frame if isinstance(frame[0], tuple) else frame_beats(frame)
        stream.append((beats, active))
    engine = Engine(tiles)
    results = engine.offer(stream)
    return results, engine.tiles()
