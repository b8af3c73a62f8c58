import math

import numpy as np

STATES = 24
SENSORS = 12


def interpolate(system, position_x, position_y):
    """Flexible entries of h (12 x 6) by bilinear interpolation of the maps, in float64."""
    grid_x = position_x * system["grid_scale"][0] + system["grid_offset"][0]
    grid_y = position_y * system["grid_scale"][1] + system["grid_offset"][1]
    flexible = np.zeros((SENSORS, 6))
    for s in range(SENSORS):
        ux = min(max(grid_x + system["sensor_x"][s], 0.0), 15.0)
        uy = min(max(grid_y + system["sensor_y"][s], 0.0), 15.0)
        ix = min(int(math.floor(ux)), 14)
        iy = min(int(math.floor(uy)), 14)
        fx = ux - ix
        fy = uy - iy
        for f in range(6):
            grid = system["maps"][f]
            a = grid[iy, ix] + fx * (grid[iy, ix + 1] - grid[iy, ix])
            b = grid[iy + 1, ix] + fx * (grid[iy + 1, ix + 1] - grid[iy + 1, ix])
            flexible[s, f] = a + fy * (b - a)
    return flexible


def output_matrix(system, flexible):
    h = np.concatenate([system["h_rigid"], flexible], axis=1)
    full = np.zeros((SENSORS, STATES))
    full[:, 0::2] = h
    return full


class Filter:
    """Float64 Kalman observer with the same model and commit rules as the block."""

    def __init__(self, system, x0):
        self.system = system
        self.A = system["A"]
        self.B = system["B"]
        self.Q = system["Q"]
        self.R = system["R"]
        self.x = np.array(x0, dtype=float)
        self.P = system["P0"].copy()
        self.last_command = np.zeros(6)
        self.clamped = []
        self.update()

    def update(self):
        system = self.system
        H = output_matrix(system, interpolate(system, self.x[0], self.x[2]))
        prior = self.A @ self.P @ self.A.T + self.Q
        prior = 0.5 * (prior + prior.T)
        M = prior @ H.T
        S = H @ M + self.R
        S = S + system["s_load"] * np.diag(np.diag(S))
        C = np.zeros((SENSORS, SENSORS))
        work = S.copy()
        clamped = False
        for j in range(SENSORS):
            pivot = work[j, j]
            if pivot < system["pivot_floor"]:
                pivot = system["pivot_floor"]
                clamped = True
            C[j, j] = math.sqrt(pivot)
            C[j + 1:, j] = work[j + 1:, j] / C[j, j]
            work[j + 1:, j + 1:] -= np.outer(C[j + 1:, j], C[j + 1:, j])
        W = np.linalg.solve(C, M.T).T
        K = np.linalg.solve(C.T, W.T).T
        P = prior - W @ W.T
        np.fill_diagonal(P, np.maximum(np.diag(P), system["diag_floor"]))
        self.clamped.append(clamped)
        if np.all(np.isfinite(K)) and np.all(np.isfinite(P)):
            self.K = K
            self.P = P
        self.Ax = self.A @ self.x
        self.HAx = H @ self.Ax
        self.G = H @ self.B

    def sample(self, command, reading):
        """One sample; returns the estimate and whether it is flagged."""
        flagged = False
        if not np.all(np.isfinite(command)):
            command = self.last_command
            flagged = True
        else:
            self.last_command = np.array(command, dtype=float)
        with np.errstate(all="ignore"):
            prior = self.Ax + self.B @ command
            predicted = self.HAx + self.G @ command
            innovation = np.asarray(reading, dtype=float) - predicted
            posterior = prior + self.K @ innovation
        if not np.all(np.isfinite(prior)):
            estimate = self.x.copy()
            flagged = True
        elif not np.all(np.isfinite(reading)) or not np.all(np.isfinite(posterior)):
            estimate = prior
            flagged = True
        else:
            estimate = posterior
        self.x = estimate
        self.update()
        return estimate.copy(), flagged
