# SHOT_OVERRUN CROSSING
