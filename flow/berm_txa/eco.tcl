# Top level: ECO edits

# The top has no ECO edits yet, so this file changes nothing.
