# Top level: ECO edits

# The top has no ECO edits, so this file changes nothing.
