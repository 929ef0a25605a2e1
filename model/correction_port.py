# ------------------------------------------------------------
# correction_port.py: two-entry correction buffer and corr_ready
# ------------------------------------------------------------

from .tables import CORRECTION_DELAY

# A ready change lies fewer edges than this after its burst's last TMCC or
# AC1 carrier, so before the next burst's (134 edges in mode 1)
EDGE_LIMIT = 128


def encode_ready(level, burst, edge):
    return (level << 28) | (burst << 16) | edge


def decode_ready(word):
    return (word >> 28) & 0xF, (word >> 16) & 0xFFF, word & 0xFFFF


class CorrectionPort:
    """The port register and the spare entry behind it.

    corr_ready is high from reset and follows a list of changes (level,
    burst, edge). A change holds from the given edge after the one that
    accepts the last TMCC or AC1 carrier of the given burst, with bursts
    counted from 1 after reset. Back-pressure on the other links moves
    those edges, so the changes are tied to bursts and not to cycles."""

    def __init__(self, changes=()):
        self.changes = list(changes)
        for previous, change in zip(self.changes, self.changes[1:]):
            if change[1:] <= previous[1:]:
                raise ValueError("ready changes out of order: %s after %s" % (change, previous))
        for level, burst, edge in self.changes:
            if level not in (0, 1) or burst < 1 or not 1 <= edge < EDGE_LIMIT:
                raise ValueError("ready change %s out of range" % ((level, burst, edge),))
        self.next = 0
        self.ready = 1
        self.entries = []
        self.bursts = 0
        self.delivered = []

        # bursts whose word replaced the spare, bursts whose word came in as
        # a full buffer popped, and the words that came in during each stall
        self.losses = []
        self.meetings = []
        self.stalls = []
        self.held = 0

    def burst(self, word):
        """Play the edges after one burst's last TMCC or AC1 carrier, with
        the burst's correction word or None."""
        self.bursts += 1
        edges = [edge for _, burst, edge in self.changes[self.next:] if burst == self.bursts]
        for edge in range(1, max(edges + [CORRECTION_DELAY]) + 1):
            self._follow(edge)
            self._edge(word if edge == CORRECTION_DELAY else None)

        # the next burst is far away, so a ready port empties first
        while self.ready and self.entries:
            self._edge(None)

    def unplayed(self):
        return self.changes[self.next:]

    def _follow(self, edge):
        while self.next < len(self.changes) and self.changes[self.next][1:] <= (self.bursts, edge):
            level = self.changes[self.next][0]
            if self.ready and not level:
                self.held = 0
            elif level and not self.ready:
                self.stalls.append(self.held)
            self.ready = level
            self.next += 1

    def _edge(self, word):
        full = len(self.entries) == 2
        if self.ready and self.entries:
            self.delivered.append(self.entries.pop(0))
            if word is not None and full:
                self.meetings.append(self.bursts)
        if word is None:
            return
        if not self.ready:
            self.held += 1

        # The port word stays while corr_valid is high, so a word that
        # finds both entries full replaces the spare
        if len(self.entries) == 2:
            self.entries[1] = word
            self.losses.append(self.bursts)
        else:
            self.entries.append(word)
