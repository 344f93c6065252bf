# ===== ideal_acs.py  Add-compare-select in unbounded integer arithmetic =====

import otemanu_model as model


class IdealRun:

    def __init__(self):
        self.largest_spread = 0
        self.largest_path_metric = 0
        self.mismatches = 0
        self.best_mismatches = 0
        self.steps = 0


def run(records):
    result = IdealRun()
    path_metrics = [0] * model.STATES
    for record in records:
        if record.sector_start:
            path_metrics = [0] * model.STATES

        updated = []
        for state in range(model.STATES):
            sums = []
            for decision in range(model.BRANCHES):
                sums.append(path_metrics[4 * decision + (state >> 2)] + record.branch_metrics[state][decision])
            survivor = sums.index(min(sums))
            result.largest_spread = max(result.largest_spread, max(sums) - min(sums))
            if survivor != record.survivors[state]:
                result.mismatches += 1
            updated.append(sums[survivor])

        path_metrics = updated
        result.largest_path_metric = max(result.largest_path_metric, min(path_metrics))
        if path_metrics.index(min(path_metrics)) != record.best:
            result.best_mismatches += 1
        for state in range(model.STATES):
            if path_metrics[state] % model.PATH_MODULO != record.path_metrics_out[state]:
                result.mismatches += 1
        result.steps += 1
    return result
