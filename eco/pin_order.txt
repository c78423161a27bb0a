# ============================================================================
# pin_order.txt   corrected-sample pins of the ECO revision
# ============================================================================

# edge   pins from the east end of the corner westward
north    cor_valid
north    cor_data[0:55]
