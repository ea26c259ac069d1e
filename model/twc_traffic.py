# =============================================================================
# twc_traffic.py    Line schedules for the model and the cases
# =============================================================================

from twc_image import Print, Recipe
from twc_model import BEATS, Burst, Commit, RegisterWrite, Reset, Stimulus

REFERENCE_DELAY = 20


class Traffic:
    def __init__(self, window=7, image=None):
        self.image = image or Print()
        self.stimulus = Stimulus(window=window)
        self.recipes = []

    def recipe(self, recipe):
        self.recipes.append(recipe)
        return len(self.recipes) - 1

    def capture(self, start, row, shift=0, noise=2, defects=(), beats=BEATS, sol=True, seed=None):
        recipe = Recipe(row, shift, noise, row * 7919 + 13 if seed is None else seed, list(defects))
        burst = Burst(start, beats, recipe.pixels(self.image), sol)
        burst.recipe = self.recipe(recipe)
        self.stimulus.capture.append(burst)
        return burst

    def reference(self, start, row, beats=BEATS, defects=(), sol=True):
        recipe = Recipe(row, 0, 0, 0, list(defects))
        burst = Burst(start, beats, recipe.pixels(self.image), sol)
        burst.recipe = self.recipe(recipe)
        self.stimulus.reference.append(burst)
        return burst

    def reset(self, kind, start, length=16):
        self.stimulus.resets.append(Reset(kind, start, length))

    def write(self, time, lane, name, value):
        self.stimulus.writes.append(RegisterWrite(time, lane, name, value))

    def commit(self, earliest, latest, tag=0):
        self.stimulus.commits.append(Commit(earliest, latest, tag))

    def steady(self, first_start, count, spacing=625, drift=None, row_base=0, shift=None,
               defects=None, reference_delay=REFERENCE_DELAY, noise=2):
        """Lines numbered from 0 at first_start, each carrying reference line n+3."""
        starts = []
        for n in range(count):
            start = first_start + n * spacing
            offset = drift(n) if drift else 0
            line_shift = shift(n) if shift else 0
            line_defects = defects(n) if defects else ()
            self.capture(start, row_base + n + offset, line_shift, noise, line_defects)
            self.reference(start + reference_delay, row_base + n + 3)
            starts.append(start)
        return starts
