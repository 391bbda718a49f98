# ============================================================================
# ldl_engine.py
# Stream-level reference model of the engine
# ============================================================================

from ldl_fixed import (factor, update_tone, pack_triangle, unpack_triangle,
                       unpack_vector, LOWER)

LANES = 8


class Beat:
    def __init__(self, kind, last, rb, tag, data):
        self.kind = kind
        self.last = last
        self.rb = rb
        self.tag = tag
        self.data = data


class Output:
    def __init__(self, tag, err, factor_word, causes):
        self.tag = tag
        self.err = err
        self.factor_word = factor_word
        self.causes = causes

    def beats(self):
        low = self.factor_word & ((1 << 128) - 1)
        high = self.factor_word >> 128
        return [(0, self.err, self.tag, low), (1, self.err, self.tag, high)]


class Engine:
    """Accepted beats in, factors out, in order. Counters as in the registers."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.loaded = {}
        self.held = None
        self.outputs = []
        self.counters = dict(TONES_IN=0, TONES_OUT=0, COVS=0, DROPPED=0,
                             ERR_UNLOADED=0, ERR_FAULTY=0, ERR_OVERFLOW=0,
                             COV_FAULTS=0)

    # framing
    def accept(self, beat):
        if beat.kind == 0:
            if self.held is not None:
                self.counters['DROPPED'] += 1
                self.held = None
            self.covariance(beat)
            return
        if not beat.last:
            if self.held is not None:
                self.counters['DROPPED'] += 1
            self.held = beat
            return
        if self.held is None:
            self.counters['DROPPED'] += 1
            return
        if self.held.rb != beat.rb:
            self.counters['DROPPED'] += 2
            self.held = None
            return
        first = self.held
        self.held = None
        self.tone(first, beat)

    def covariance(self, beat):
        diag, off = unpack_triangle(beat.data)
        d, lb, faulty = factor(diag, off)
        self.loaded[beat.rb] = (d, lb, faulty, beat.data)
        self.counters['COVS'] += 1
        if faulty:
            self.counters['COV_FAULTS'] += 1

    def tone(self, first, second):
        self.counters['TONES_IN'] += 1
        causes = []
        if first.rb not in self.loaded:
            causes.append('unloaded')
            self.counters['ERR_UNLOADED'] += 1
            word = 0
        else:
            d, lb, faulty, _ = self.loaded[first.rb]
            vectors = [unpack_vector(first.data & ((1 << 128) - 1)),
                       unpack_vector(first.data >> 128),
                       unpack_vector(second.data & ((1 << 128) - 1)),
                       unpack_vector(second.data >> 128)]
            d_new, lb_new, overflow = update_tone(d, lb, vectors)
            word = pack_triangle(d_new, lb_new)
            if faulty:
                causes.append('faulty')
                self.counters['ERR_FAULTY'] += 1
            if overflow:
                causes.append('overflow')
                self.counters['ERR_OVERFLOW'] += 1
        self.counters['TONES_OUT'] += 1
        self.outputs.append(Output(first.tag, 1 if causes else 0, word, causes))

    def stored_factor(self, rb):
        """Factor word of an RB as the store holds it, or None if unloaded."""
        if rb not in self.loaded:
            return None
        d, lb, _, _ = self.loaded[rb]
        return pack_triangle(d, lb)

    def stored_covariance(self, rb):
        if rb not in self.loaded:
            return None
        return self.loaded[rb][3]


def lane_of(rb):
    return rb % LANES


def address_of(rb):
    return rb // LANES


__all__ = ['Beat', 'Output', 'Engine', 'lane_of', 'address_of', 'LOWER']
