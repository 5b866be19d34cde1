# Straiten reference model
