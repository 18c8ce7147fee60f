# Router session of an ECO

# Open the session that follows the edits, before them
follow_edits
