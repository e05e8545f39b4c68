# Sparse vector unit models
