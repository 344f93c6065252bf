# ===== check_detector.py  Self-checks of the reference model's detector =====

import sys
import time

import channel
import generate_cases
import ideal_acs
import otemanu_model as model


# ---------------------------------------------------------------------------
# Noise-free channel
# ---------------------------------------------------------------------------

def noise_free_errors(order):
    builder = generate_cases.CaseBuilder("noise_free", order, 1909)
    source = channel.TwoTrackChannel(seed=2909, noise_sigma=0.0, adjacent_noise_sigma=0.0)
    builder.reset(1)
    builder.packet(channel.full_packet(order))
    builder.sector(source, 1500)
    builder.idle(40)
    builder.sector(source, 500, {index: 3 for index in range(0, 500, 37)})
    builder.drain()
    result = generate_cases.run_case(builder)
    return generate_cases.decision_errors(result)


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def main():
    failures = 0

    for order in model.ORDERS:
        started = time.time()
        main_errors, adjacent_errors, bits = noise_free_errors(order)
        verdict = "pass" if main_errors == 0 and adjacent_errors == 0 else "FAIL"
        failures += verdict != "pass"
        print("noise-free order %d  main errors %d/%d  adjacent errors %d/%d  %.1f s  %s"
              % (order, main_errors, bits, adjacent_errors, bits, time.time() - started, verdict))

    started = time.time()
    _, result, _ = generate_cases.generate("workload", model.DEFAULT_ORDER)
    main_errors, adjacent_errors, bits = generate_cases.decision_errors(result)
    verdict = "pass" if 0 < main_errors and main_errors * 100 < bits else "FAIL"
    failures += verdict != "pass"
    print("workload bit error rate  main %.2e (%d/%d)  adjacent %.2e (%d/%d)  %.1f s  %s"
          % (main_errors / bits, main_errors, bits, adjacent_errors / bits, adjacent_errors, bits,
             time.time() - started, verdict))

    started = time.time()
    _, result, _ = generate_cases.generate("saturation", model.DEFAULT_ORDER)
    ideal = ideal_acs.run(generate_cases.all_records(result))
    verdict = "pass" if ideal.mismatches == 0 and ideal.best_mismatches == 0 else "FAIL"
    failures += verdict != "pass"
    print("ideal ACS on saturation  %d steps  survivor or metric mismatches %d  best-state mismatches %d"
          "  spread %d  %.1f s  %s" % (ideal.steps, ideal.mismatches, ideal.best_mismatches,
                                       ideal.largest_spread, time.time() - started, verdict))

    if failures:
        print("check_detector: %d checks failed" % failures)
        return 1
    print("check_detector: all checks pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
