# Order partition: ECO edits

# The block has no ECO edits, so this file changes nothing.
