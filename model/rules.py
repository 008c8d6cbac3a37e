from model.automaton import Rule

# Rule sets by automaton (channel)
RULE_SETS = [
    [Rule("../"), Rule("..\\"), Rule("..%2f", nocase=True)],
    [Rule("<scr", nocase=True), Rule("<svg", nocase=True), Rule("<img", nocase=True), Rule("<ifr", nocase=True)],
    [Rule("union select", nocase=True)],
    [Rule("/bin/sh"), Rule("$(")],
]

# Tried and refused: each needs more than 16 pair classes
REFUSED_SETS = [
    [Rule("<script", nocase=True), Rule("javascript:", nocase=True)],
    [Rule("<script", nocase=True), Rule("<svg", nocase=True), Rule("<img", nocase=True)],
    [Rule("union select", nocase=True), Rule("--")],
    [Rule("union", nocase=True), Rule("--"), Rule("' or", nocase=True)],
    [Rule("/etc/passwd"), Rule("$(")],
    [Rule("../"), Rule("..\\"), Rule("%00")],
]
