#!/usr/bin/env python3
"""Idle verdict from the power analysis: idle_verdict.py WORK IDLE_PCT GATED_PCT ANNOTATED_PCT PERIOD_NS"""
import json
import re
import sys

work, idle_limit, gated_limit, annotated_limit, period_ns = sys.argv[1], *map(float, sys.argv[2:])
results = dict(re.findall(r'^RESULT (\w+) (\S+)$', open(f'{work}/power.log').read(), re.M))
problems = []

# the bench must run the clock at the period that the power analysis assumes
sdc_period_ns = float(results.get('clock_period_ps', 0)) / 1000.0
if abs(sdc_period_ns - period_ns) > 0.01 * period_ns:
    problems.append(f'the bench clock is {period_ns} ns and the SDC clock {sdc_period_ns} ns')

# standard cells are everything but the Macro group, which holds the register files
power = {}
for window in ('full', 'idle'):
    groups = json.load(open(f'{work}/{window}.power.json'))
    power[window] = groups['Total']['total'] - groups['Macro']['total'] - groups['Pad']['total']
    counts = dict(re.findall(r'^(\w+)\s+(\d+)\s*$', open(f'{work}/{window}.annotation.txt').read(), re.M))
    annotated = int(counts.get('vcd', 0))
    pins = annotated + int(counts.get('unannotated', 0))
    share = 100.0 * annotated / pins if pins else 0.0
    print(f'{window}: standard cells {power[window] * 1e3:.3f} mW, macros {groups["Macro"]["total"] * 1e3:.3f} mW, '
          f'activity on {annotated} of {pins} pins ({share:.1f}%)')
    if share < annotated_limit:
        problems.append(f'activity annotated on {share:.1f}% of pins in the {window} window')

if power['full'] <= 0:
    problems.append('no full-load power')
idle_pct = 100.0 * power['idle'] / power['full'] if power['full'] > 0 else float('inf')
flops, gated = int(results.get('flops', 0)), int(results.get('gated_flops', 0))
gated_pct = 100.0 * gated / flops if flops else 0.0
if not flops:
    problems.append('no flops found')

power_ok = idle_pct <= idle_limit
gating_ok = gated_pct >= gated_limit
print(f'idle power {idle_pct:.1f}% of full load (limit {idle_limit:.0f}%): {"PASS" if power_ok else "FAIL"}')
print(f'gated flops {gated} of {flops}, {gated_pct:.1f}% (limit {gated_limit:.0f}%): {"PASS" if gating_ok else "FAIL"}')
for problem in problems:
    print(f'not measured: {problem}')
verdict = 'PASS' if power_ok and gating_ok and not problems else 'FAIL'
print(f'IDLE {verdict}: idle power {idle_pct:.1f}%, gated flops {gated_pct:.1f}%')
sys.exit(0 if verdict == 'PASS' else 1)
