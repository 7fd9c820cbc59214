# Kasos-TPG continuous integration

# model, bench, flow through global placement, equivalence and early sign-off
ci:
	bash tests/ci_steps.sh

# elaboration with one, two and three fit engines, and the stop at four
elaborate:
	bash tests/elaborate.sh
