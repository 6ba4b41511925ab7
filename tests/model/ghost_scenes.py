"""Figures of the motion check on moving full-size scenes and on their still copies."""

import copy

import numpy as np

from conftest import CASES
from spume import compare, fixed, scene


def load(name):
    return scene.load_case(CASES / f"{name}.json")


def groups(case):
    return [element for element in case["scene"] if element["type"] == "group"]


def frozen_starts(case, frame):
    """Return the place of every group when the middle row of a frame is read."""
    slot = frame * case["frame_rows"] + case["height"] / 2.0
    places = []
    for group in groups(case):
        start_x, start_y = group.get("start", [0.0, 0.0])
        velocity_x, velocity_y = group["velocity"]
        places.append([start_x + velocity_x * slot, start_y + velocity_y * slot])
    return places


class Frames:
    """Raw codes and noise-free radiance of a case, one frame at a time.

    The still copy has every velocity at zero, and before each frame its groups are put where
    the moving case has them at that frame's middle row. The noise of every frame is that of
    the moving case, so the two differ only where something moves."""

    def __init__(self, name, still=False):
        self.case = load(name)
        self.still = still
        rendered = copy.deepcopy(self.case)
        if still:
            for group in groups(rendered):
                group["velocity"] = [0.0, 0.0]
        self.scene = scene.Scene(rendered)

    def frame(self, number):
        if self.still:
            for group, place in zip(self.scene.groups, frozen_starts(self.case, number)):
                group["start"] = place

        truth = np.stack([self.scene.radiance(number, e) for e in range(3)])
        codes = tuple(scene.expose(self.case, truth[e], number, e).astype(np.int64) for e in range(3))

        # The generator keeps the radiance as float32, and the figures are taken from that copy.
        return codes, truth.astype(np.float32)

    def figures(self, number, params=None):
        params = params or fixed.default_params()
        codes, truth = self.frame(number)
        rho_m, rho_s = scene.frame_ratios(self.case, number)
        return compare.check_figures(codes, np.asarray(truth, np.float64), rho_m, rho_s, params,
                                     self.case["sensor"])
